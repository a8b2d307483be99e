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

Both counts are far above the requirement's estimate of about 50,000 cells, so the unit is built with 24 warps, the
lowest value of the range. The count as sign-off's ``logic_cells`` figure gives it (buffers and ties aside) is within
0.1% of the cell count here, since synthesis leaves almost no buffers.

Every scan flip-flop of the kit (SDFHx1) has only an inverted output, so synthesis maps to DFFHQNx1 and adds about one
inverter a flip-flop, which accounts for 15% of the cells. The head file is 244 flip-flops a warp, and the output stage
of each half holds five groups of 264 bits so that one group leaves every cycle behind a registered ``igh_ready``.
The plan's estimate of 37,000 logic cells for the whole unit was exceeded mainly by the pick and compaction networks
(about 11,000 cells a half at 16 warps) and by the per-warp hold multiplexers of the head file.

The locked ``cells`` figure (100,000) is the basis of sign-off's size check, which fails above 1.5 times it. It is not
a planned size, and both counts pass it.

Synthesis by unit
-----------------

``make size`` ran at commit dd37671 (RTL as frozen at 3b15d10, 24 warps). It synthesizes with the cells, the
mapping script and the period of ``flow/synth.tcl``, AO221 and AO32 left out, but keeps every instance as a module of
its own, and counts the cells of each unit over both halves. It took under two minutes on one core::

    unit                                 halves     cells     flops inverters     logic     gates    macros
    rcu_head_file                             2    22,298     6,048     6,122    22,082        24         0
    rcu_compact                               2    13,615     1,464     2,154    13,613         0         0
    rcu_pick                                  2    11,362       724     1,317    11,362         0         0
    total                                          97,646    14,687    17,933    97,358        24        16

The whole breakdown and the causes of each share are in the specification (Sizes and margins, Planned size), and
this count is the planned size from here on. Flat synthesis of the same RTL gives fewer cells, since it merges logic
and propagates constants across the units' boundaries.

.. list-table::
   :header-rows: 1

   * - figure
     - by unit (size-units)
     - flat
     - flat source
   * - cells at synthesis
     - 97,646
     - 92,245
     - signoff-3, sign-off's count of the synthesized netlist
   * - logic cells (buffers and ties aside)
     - 97,358
     - 92,230 after routing
     - route-3
   * - flip-flops
     - 14,687
     - 14,629 on the chains
     - route-3, scan shift simulation
   * - standard-cell area (um2, before scan insertion)
     - 11,989
     -
     -

The target check now holds the routed logic-cell count within 10% of 97,358 (route-3: -5.3%). Its planted fault adds
18,000 cells, which puts the clock-tree database of route-3 13% over. Neither the check nor its fault test was run
for this change, because the build holds no routed or clock-tree database.
