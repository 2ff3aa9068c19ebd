Runs
====

One row per run that decided something. Stage is the last stage the run
reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and 30 ps setup uncertainty, with ideal clocks before the clock
tree. Hold, overflow and DRC are filled in once the run reaches the stage
that measures them. (ext.) marks figures from extracted parasitics at
sign-off.

=====  ==============  =========  =========  ==========  ========  ==============  =====  =========================
Run    Commit          Stage      WNS (ps)   TNS (ps)    Hold      Overflow        DRC    Standard-cell area (um2)
=====  ==============  =========  =========  ==========  ========  ==============  =====  =========================
P1     c30129c (RTL)   placed     -409.3     -31,224     not run   not run (GPL    not    8,475 (50,403 cells)
                                                                   0.195 at end)   run
P2     7e7cf79         placed     +70.0      0           not run   not run (GPL    not    8,449 (50,216 cells)
                                                                   0.194 at end)   run
P3     cfca69a         placed     +84.5      0           not run   not run (GPL    not    8,726 (51,125 cells)
                                                                   0.194 at end)   run
C0     7e7cf79         stock CTS  +1.34      0           -116 ps   not run         not    not read
                       (outside                          (4,607                    run
                       the flow)                         found)
C2     7e7cf79 with    own CTS    -14.2      -51.7       +6.5 ps   not run         not    62,897 cells (no taps)
       flow/cts*       stage                                                        run
C4     6bffc53         own CTS    +38.8      0           +6.3 ps   not run         not    63,442 cells (no taps)
                       stage                             (9,568                    run
                                                         buffers)
C8     c7a6b38         own CTS    +9.4       0           +8.4 ps   not run         not    55,625 cells (no taps)
                       stage,                            (1,747                    run
                       trim                              buffers)
F1     6bffc53         detailed   +5.7       0           +10.0 ps  0 at global     8 at   not read
                       route,     (global                (global   route           stop
                       stopped    route)                 route)
F2     c7a6b38         sign-off   -0.9       -0.9        +2.0 ps   0 at global     0      9,443 (55,772 cells)
                       (OPEN)     (ext.)     (ext.)      (ext.)    route
C1     before          placed     +100.5     0           not run   not run         not    8,739 (51,285 cells)
       1fb4fa8, 16                                                                  run
S14    before          placed     +101.8     0           not run   not run         not    8,449 (50,119 cells)
       1fb4fa8, 14                                                                  run
T1,    working tree    own CTS    not read   not read    not read  not run         not    not read
T2     (own trunk)     stage,                                                       run
                       stopped
C5     1fb4fa8 with    own CTS    +50.1      0           +9.5 ps   0 at global     not    54,013 cells (no taps)
       30 um taps      stage,     (+28.7                 (1,300    route           run
                       global     global                 buffers)
                       route      route)
C7     1fb4fa8         own CTS    +38.3      0           +9.0 ps   0 at global     not    53,726 cells (no taps)
                       stage,     (+17.9                 (1,082    route           run
                       global     global                 buffers)
                       route      route)
F3     1fb4fa8         sign-off   +20.5      0           -3.2 ps   0 at global     0      9,100
       (clean          (FAIL)     (ext.,     (ext.)      (ext.)    route
       checkout)                  after
                                  ECO)
E1     8b045bb on      ECO only   +6.8       0           +0.3 ps   not run         not    not read
       F3's routed                (flow                  (flow              run
       database                   ext.)                  ext.)
G1,    working tree    own CTS    +91.2      0           +10.0 ps  0 at global     not    58,221 cells (G1)
G2     before          stage,     (+56.9,                (global   route           run
       1192577         global     +47.6                  route)
                       route      GRT)
G3     as G1, from     own CTS    +95.4      0           +7.8 ps   not read        not    58,172 cells
       global          stage,     (+49.5                                           run
       placement       global     GRT)
                       route
G4 to  working tree    own CTS    +89.6 to   0           not read  not read        not    not read
G6     (leaf           stage      +90.9                                            run
       splitting)
G7     working tree    own CTS    +95.3      0           +10.0 ps  0 at global     not    58,808 cells
       before          stage,     (+64.8                 (global   route           run
       7a8d05c         global     GRT)                   route)
                       route
F4     1192577         sign-off   +50.2      0           +4.9 ps   0 at global     0      9,203 (55,152 cells)
       (clean          (OPEN)     (ext.)     (ext.)      (ext.)    route
       checkout)
G8 to  trials on F5's  own CTS    +89.3 to   0           +9.9 to   0 at global     not    54,920 to 54,971 cells
G11    placement       stage,     +90.4                  +10.0 ps  route           run    (no taps)
                       global     (+51.0 to              (global
                       route      +62.4                  route)
                                  GRT)
F5     915a198 (clean  routed,    +33.9      0           -5.2 ps   0 at global     0      9,202 (55,119 cells)
       checkout)       ECO        (ext.,                 (ext.,    route
                       stopped    pre-ECO)               pre-ECO)
F5b    F5 with the     sign-off   +42.6      0           -1.2 ps   0 at global     0      9,202 (55,119 cells)
       ECO of fcbc5db  (FAIL)     (ext.)     (ext.)      (ext.)    route
F6     d5cdcea (clean  global     +45.6      0           +10.0 ps  0 at global     not    55,269 cells
       checkout)       route,     (GRT)                  (GRT)     route           run    (global route)
                       stopped
                       by make
                       cts-slew
F7     d19c7da (clean  sign-off   +32.2      0           +3.7 ps   0 at global     0      9,346 (56,324 cells)
       checkout;       (PASS      (ext.)     (ext.)      (ext.)    route
       sign-off again  after
       with the views  ed17212)
       and pending
       of ed17212
G12,   branches on     own CTS    +49.3,     0           +10.0,    0 at global     not    not read
G13    F7's placement  stage,     +60.3                  +6.5 ps   route           run
                       global     (GRT)                  (GRT)
                       route
F8     92159e9 (clean  sign-off   +16.5      0           +2.2 ps   0 at global     0      9,269 (55,556 cells)
       checkout)       (FAIL,     (ext.)     (ext.)      (ext.)    route
                       views)
F9     92159e9 (clean  detailed   +60.3      0           +6.5 ps   0 at global     not    55,556 cells
       checkout)       route,     (GRT)                  (GRT)     route           run
                       stopped
F10    0cce9a0 (clean  sign-off   +16.5      0           +2.2 ps   0 at global     0      9,269 (55,556 cells)
       checkout, to    (PASS)     (ext.)     (ext.)      (ext.)    route
       1740507 before
       sign-off)
R1     82f9c3e (1.0)   sign-off   +16.5      0           +2.2 ps   (F10's          0      9,269 (55,556 cells)
       on F10's        --release  (ext.)     (ext.)      (ext.)    layout)
       build           (PASS)
F11    82f9c3e (1.0,   sign-off   +16.5      0           +2.2 ps   0 at global     0      9,269 (55,556 cells)
       clean           (PASS)     (ext.)     (ext.)      (ext.)    route
       checkout)
F12    82f9c3e (1.0,   ECO        +5.0       0           -2.0 ps   0 at global     0      9,383 (59,477 cells at
       clean           extrac-    (ext.)                 (ext.)    route                  global route)
       checkout)       tion
D1,    406a67f         own CTS    +70.9,     0           +5.6,     not run         not    9,143 and 8,980 after
D2                     stage      +86.3                  +4.1 ps                   run    the tree (57,487 and
                                                                                          56,926 cells)
D3     dfa6bb6,        own CTS    +93.0      0           +8.4 ps   not read        not    9,121 after the tree
       0588070         stage                                                       run    (57,461 cells)
D4     dfa6bb6,        own CTS    +90.5      0           +7.8 ps   not read        not    8,983 after the tree
       0588070         stage                                                       run    (56,940 cells)
F13    1aef0ef (clean  sign-off   +56.5      0           +3.4 ps   0 at global     0      9,269 (55,719 cells)
       checkout, to    (PASS)     (ext.)     (ext.)      (ext.)    route
       4db3b45 before
       sign-off)
R2     4db3b45 on      sign-off   +56.5      0           +3.4 ps   (F13's          0      9,269 (55,719 cells)
       F13's build     --release  (ext.)     (ext.)      (ext.)    layout)
                       (PASS)
E2     2686951 on      sign-off   +56.5      0           +3.4 ps   (F13's          0      9,269 (55,719 cells)
       a copy of       (PASS; own (ext.)     (ext.)      (ext.)    layout)
       F13's build     scan flush
                       failed)
F14    2686951 (clean  clock      not read   not read    not read  not run         not    not read
       checkout)       tree,                                                       run
                       stopped
E3     517f28b on      sign-off   +57.2      0           +5.3 ps   (F13's          0      9,269 (55,719 cells)
       a copy of       (PASS)     (ext.)     (ext.)      (ext.)    layout)
       F13's build
R3     517f28b on      sign-off   +57.2      0           +5.3 ps   (F13's          0      9,269 (55,719 cells)
       E3's build      --release  (ext.)     (ext.)      (ext.)    layout)
                       (PASS)
F15    517f28b (1.2,   sign-off   +57.2      0           +5.3 ps   0 at global     0      9,269 (55,719 cells)
       clean           (PASS)     (ext.)     (ext.)      (ext.)    route
       checkout)
E4     4b9a1c7's ECO   ECO,       +57.2      0           +0.5 ps   (F13's          not    not read
       on a copy of    sign-off   (ext.)     (ext.)      (ext.)    layout)         run
       F15's build     timing
F16    4b9a1c7         sign-off   +60.3      0           +0.4 ps   0 at global     0      9,281 (55,764 cells)
       (clean          (FAIL:     (ext.)     (ext.)      (ext.)    route
       checkout)       rebuilt)
F17    4b9a1c7 with    detailed   +62.8      0           not read  0 at global     not    56,144 cells (no taps)
       the tree's      route,     (global                          route           read
       SRAM limit at   stopped    route)
       56 ps (clean
       checkout)
=====  ==============  =========  =========  ==========  ========  ==============  =====  =========================

Records: placement.rst (P1 to P3), cts_stock.rst (C0), cts_trunk.rst (C1 to
C3; C1 and C3 stopped on the hold buffer limit and are in the record
only), cts_round2.rst (C4 to C8; C5 to C7 are in the record only),
route.rst (F1 to F5b, F7 to F10), release.rst (R1, F11, F13, R2, E2, F14, E3, R3, F15), drive.rst (F12, D1 to D4), stations.rst (C1, S14), cts_round3.rst (T1, T2, C5,
C7), correlation.rst (attempts on F2's extraction, the split of F3, E4, F16 and F17),
cts_round4.rst (E1, G1 to G7, P4), clock_slew.rst (G8 to G13, S1 to S3, F6, F7's tree).

The layout pictures placed.png (F8, whose placement is F7's) and
routed.png (F16), fill cells left out, are drawn from the databases by scripts/layout_boxes.tcl and
scripts/layout_picture.py (cells coloured by unit, where the flattened
netlist keeps the unit in the name; SRAMs black, taps light grey, unnamed
cells mid grey). routed_wires.png is the final report's routing image of
F8, written by OpenROAD in the flow's final step and reduced to 1,600
pixels and 64 colours with ImageMagick.
