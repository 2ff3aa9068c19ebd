Sounder documents
=================

* *Sounder interface* gives what is seen at the ports: tone bus, packet
  format, states, resets, records and the measurement arithmetic.
* *Sounder plan* is the specification of the design: units, memories,
  pipeline, clocks, floorplan, clock tree, power grid, scan, and the
  derivation of the main sizes and margins.
* *Design review* lists the faults found in the plan, their fixes and the
  tests that cover them.
* *Verification* describes the testbench, its runs and their results.
* *Sounder integration notes* give the contracts with the receive FFT and
  the MAC, reset and scan use, the IR-drop share and the hand-off views.
