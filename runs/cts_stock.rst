Stock clock tree on the placed design
=====================================

C0 is an exploratory run, not part of the committed flow: ORFS's own
``do-cts`` on the P2 placement (commit 7e7cf79, rebuilt from a clean clone)
with the flow settings of that commit and no clock-tree hook of ours, to
see where the stock tree leaves the 6:1 strip. It took 3 minutes on 6
threads. Note that its dont-use list was given to make with newlines, so
the tool read it as one pattern (STA-0122) and no cell was barred in this
run's repair; the hold figures below are therefore not those of the flow's
cell lists.

What the tool printed::

    [INFO CTS-0011]  Clock net "clk" for macros has 125 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1885 sinks.
    [INFO CTS-0010]  Clock net "u_sweep.array_clk" has 1386 sinks.
    ...
    clk period_min = 998.66 fmax = 1001.34
    Clock clk
     613.09 source latency u_clk_reset.stages[2]$_DFF_P_/CLK ^
    -272.84 target latency u_sweep.u_array_gate.u_icg/CLK ^
     356.53 setup skew
    [INFO RSZ-0046] Found 4607 endpoints with hold violations.
    [WARNING RSZ-0066] Unable to repair all hold violations.
       4870 | ... | -115.982 | -4680.041 | chain[0].u_despreader.read_data[0][1]$_DFF_P_/SI

Diagnosis:

* The tree builder balances the 109 gated branches (each SRAM, the channel
  registers, the squaring array, each station context, the correction
  engine, the tables) against the free registers only coarsely. Skew within
  clk reads 357 ps against the 80 ps limit, with the reset synchronizer at
  the west end latest and the squaring array's gate earliest.
* Hold misses sit mostly on scan inputs (SI) between neighbours of a chain
  that hang on different branches, and on the SRAM inputs. With 357 ps of
  skew the repair ran out of moves at -116 ps.
* Setup held after the stock repair (WNS +1.3 ps), with the clock skew
  counted.

What follows for the committed clock-tree stage (not done yet):

* Our own trunk as the plan says: a buffered trunk from the west pin to a
  centre root and branches balanced east and west, with the gated nets
  listed to the builder so each gets its own balanced subtree
  (``clock_tree_synthesis -clk_nets``), the clock wire estimated on M5.
* SRAM clock pins taken off the macro tree and hung on the register tree,
  planned early of the channel registers at the fast corner (R12).
* Port budgets re-read after the tree (``::clock_tree_built``), repair at
  both corners with a hold margin, and the scan chain re-ordered by clock
  branch so that SI paths stay within one branch.

==========================  ==============
Figure (C0)                 Value
==========================  ==============
clk setup skew              356.5 ps
clk_mac setup skew          121.6 ps
WNS after stock repair      +1.34 ps
Hold endpoints failing      4,607 found, not all repaired (worst -116 ps)
==========================  ==============
