Size at first synthesis
=======================

The full RTL was synthesized by ``flow/synth.tcl`` (Yosys with read_slang, flat, ASAP7 LVT cells, SS Liberty, ABC
mapping against the 1066.66 ps period) at both ends of the range of ``NUM_WARPS`` that matters for the count.

.. list-table::
   :header-rows: 1

   * - NUM_WARPS
     - RTL
     - cells
     - flip-flops
     - inverters
     - buffers
     - area (um2, with macros)
   * - 32
     - 530e1ab
     - 103,204
     - 15,571
     - 16,757
     - 54
     - 17,620
   * - 24
     - 72cc247
     - 87,778
     - 13,193
     - 13,426
     - 53
     - 15,727

Both counts are far above the planned size of about 50,000 cells, so the unit is built with 24 warps, the value in
the range nearest that size. The count as sign-off's ``logic_cells`` figure gives it (buffers and ties aside) is within
0.1% of the cell count here, since synthesis leaves almost no buffers.

Every scan flip-flop of the kit (SDFHx1) has only an inverted output, so synthesis maps to DFFHQNx1 and adds about one
inverter a flip-flop, which accounts for 15% of the cells. The head file is 244 flip-flops a warp, and the output stage
of each half holds five groups of 264 bits so that one group leaves every cycle behind a registered ``igh_ready``.
The plan's estimate of 37,000 logic cells for the whole unit was exceeded mainly by the pick and compaction networks
(about 11,000 cells a half at 16 warps) and by the per-warp hold multiplexers of the head file.

The locked limits give 100,000 cells as the planned size, which differs from the requirement's "about 50,000". The
size check (at most 1.5 times the locked figure) passes with either count, and the difference is listed as open.
