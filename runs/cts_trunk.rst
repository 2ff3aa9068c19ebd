First clock tree of our own
===========================

C1 to C3 take the P2 placement (commit 7e7cf79, rebuilt from a clean clone)
through ORFS's ``do-cts`` with our clock-tree stage: flow/cts.mk, the hook
flow/cts.tcl before the tree and flow/cts_repair.tcl after it. Each run took
about 5 minutes on 6 threads, most of it in hold repair. Figures are at the
slow corner for setup and skew and at the fast corner for hold, with the
10 ps hold margin of the stage. The committed settings are those of C2.

Settings
--------

All three runs estimate the clock wires on M5, build the tree from BUFx12
and BUFx8 (LVT) with clusters of at most 24 sinks and 40 um, skip the stock
repair, and in the hook set ``::clock_tree_built``, read the functional SDC
again, repair setup and then hold at both corners and legalise.

* C1: those settings alone.
* C2: every clock gate over 32 registers is cloned before the tree, each
  clone placed at the centre of its share (flow/cts_gates.tcl). 361 clones.
* C3: clones of at most 16 registers (814 clones), and only clk and clk_mac
  listed to the builder (``-clk_nets``), so the gates drive their registers
  with no tree of their own. It also ran ``repair_design`` ahead of the
  timing repair.

The SRAM clock pins were left where they are. Each SRAM already has a gate
of its own that drives nothing else, so the builder sees the gate, not the
macro, and no pin was disconnected.

What the tool printed
---------------------

C1 builds the same tree as the stock run::

    [INFO CTS-0011]  Clock net "clk" for macros has 125 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1885 sinks.
    [INFO CTS-0036]  inserted 61 delay buffers
      618.1 source latency u_clk_reset.stages[2]$_DFF_P_/CLK ^
     -278.1 target latency u_sweep.u_array_gate.u_icg/CLK ^
      356.9 setup skew
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11117 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

C2::

    cts_gates: 361 clock gate clones, at most 32 registers each
    [INFO CTS-0011]  Clock net "clk" for macros has 486 sinks.
    [INFO CTS-0036]  inserted 116 delay buffers
      595.6 source latency u_clk_reset.stages[2]$_DFF_P_/CLK ^
     -341.8 target latency chain[1].u_ram_p1_h1.u_gate.u_icg/CLK ^
      270.7 setup skew
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 10008 hold buffers.

C3::

      624.2 source latency u_decoder.thresholds_end[4]$_DFF_P_/CLK ^
     -374.4 target latency u_decoder.threshold_word[1].u_gate.u_icg_clone321/CLK ^
      243.0 setup skew
      241.6 source latency u_correction.snr_triple_7[2]$_DFF_P_/CLK ^
     -368.8 target latency u_sweep.pair_power[0][0]$_DFF_P_/CLK ^
     -152.6 hold skew
    [INFO RSZ-0032] Inserted 11104 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The builder puts the clock gates on the macro tree and the free registers
on a register tree, and pads the register tree at its root (seven or eight
BUFx12 delay buffers, about 175 ps) to match the gates' pins plus the
subtrees below them. The free registers then land within about 100 ps of the
gated ones, but every gate's clock pin stays early by the depth of its own
subtree. The worst pair of report_clock_skew is therefore a clock-gating
check, from the reset synchronizer (a free register, latest at the west end)
into a gate's enable. That path had 250 ps of slack in C1, so the figure is
mostly not a register-to-register spread.

Cloning the large gates (C2) made each subtree shallower and took the skew
from 357 to 271 ps, and hold closed with 10,008 buffers. The registers alone
spread from 497 to 593 ps at the slow corner. Every clone hangs on its gate's
enable net, which now reaches 64 enable pins in the squaring array. That net
was left unbuffered because the stage runs no ``repair_design``, and its slew
(368 ps on the last wire, 234 ps of setup time at the gate) gives the one
setup miss of C2, -14.2 ps into ``u_sweep.u_array_gate.u_icg_clone358/ENA``.

C3 removed the gate subtrees, as the gated nets went unlisted. The builder
then no longer balanced the gated registers against the free ones (242 ps
against 369 ps at the fast corner), so hold repair ran out of buffers at
-126 ps. C3 is not kept. Its ``repair_design`` did buffer the enables
(116 buffers in 25 nets) and setup then closed (+0.6 ps).

With the SRAM gates on the macro tree, the SRAMs are clocked about 88 ps
before their channel registers at the fast corner (279 against 367 ps). The
plan asks for at least 25 ps, within the 80 ps spread, so this is early by
more than the plan allows. Worst hold after repair is at the SRAM inputs
(+6.5 ps).

==========================  ==============  ==============  ==============  ==============
Figure                      C0 (stock)      C1              C2 (kept)       C3
==========================  ==============  ==============  ==============  ==============
clk setup skew (SS)         356.5 ps        356.9 ps        270.7 ps        243.0 ps
clk hold skew (FF)          not read        -146.4 ps       -119.7 ps       -152.6 ps
clk_mac setup skew          121.6 ps        129.4 ps        129.4 ps        129.4 ps
Register latency, SS        not read        not read        497 / 550 /     not read
(min / mean / max)                                          593 ps
Register latency, FF        not read        not read        295 / 332 /     not read
(min / mean / max)                                          359 ps
Setup WNS / TNS (SS)        +1.34 ps        +10.9 ps        -14.2 /         +0.6 ps
                                            (before hold)   -51.7 ps        (before hold)
Worst hold (FF)             -116 ps         stopped at      +6.5 ps         stopped at
                                            -38.8 ps                        -125.6 ps
Hold buffers                not repaired    11,117          10,008          11,104
                                            (limit)                         (limit)
Cells without taps          not read        not read        62,897          not read
==========================  ==============  ==============  ==============  ==============

The C1 skews are from a rerun of its tree alone, and C1 and C3 wrote no
database. Skews are as report_clock_skew prints them, with the 30 ps setup
uncertainty and CRPR included. P2 had 50,216 cells, so C2 adds 12,681,
10,008 of them hold buffers.

Open
----

* Skew is not within 80 ps. Most of what is left is the early clock pin of
  every gate, against registers that the builder has padded late. Our own
  trunk from the west pin to a centre root, with the free registers hung
  level with the gated ones, has not been built.
* The clones' enable nets need ``repair_design`` in the hook ahead
  of the timing repair. It worked in C3 but has not been run with the C2
  settings.
* The SRAMs are clocked 88 ps early, not the planned 25 ps. They still need
  to be taken off the macro tree, and the R12 offset set by hand after the
  tree.
* The hold buffers (10,008) come mostly from scan inputs between
  neighbours on different branches. The scan chain is not yet re-ordered by
  clock branch.
* The cloned gates have not been through the equivalence or scan checks.
  Each clone takes the enable, test enable and clock of its gate.
* C0 and the first start of C1 passed the dont-use list with its newlines,
  and the tool read it as one pattern (STA-0122), so no cell was barred.
  C0's figures were taken that way. C1 to C3 were run with the list joined
  by spaces.
* The clock slew limit, the routed tree and the stage's setup margin are
  not checked.

After these runs the hook's two repair calls were written as plain
``repair_timing`` commands with the same options (setup with
``-repair_tns 100``, hold with ``-hold_margin 10``) in place of the flow's
wrapper procedure; the stage has not been run again since.
