Area and routability trials on the RTL of 6b8b970
=================================================

Global routing of signoff-15 left 6,972 edges over, 85% of them in the core's south-west corner, and global placement
found no free area. These trials looked for area and routing room that the netlist and the flow could give without
a change of function. Each ran in a checkout of its own, eight threads a stage, from synthesis or from the
floorplan, and was judged at global placement or at global routing.

Flip-flop polarity
------------------

Every flip-flop of the kit that the flow maps (DFFHQNx1) has only QN, and ``dfflibmap`` puts an inverter behind it:
12,376 of the 22,606 flip-flops drove a lone inverter in the netlist of 6b8b970. A synthesis that made each
flip-flop store its inverted next state (an inverter on D, which abc folds into the logic or shares along a bus, and
the register's value on QN) gave 126,265 cells against 136,314 and 22,012.1 um2 against 22,195.9 um2, the macros
included, and its global placement read 73.3% utilization against 73.8%.

Sign-off's ``rtl`` check, run alone on that placed database, failed: 589 of 591 outputs and 21,358 of 22,419
registers' next states differ from the RTL, since it compares each register with its RTL partner from matching
start states, and the inverted registers hold the complement. The change was not kept.

Fanout limit of 64
------------------

With the flow's fanout limit at 64 in place of 32, the timing-driven placement's repair inserted 6,099 buffers in
1,240 nets (+8.76% of area) against 5,405 in 1,381 nets (+7.97%) at 32, since slew then sets the trees. It was stopped
at global placement and not kept.

South-west corner and padding
-----------------------------

Two floorplans were built from the synthesis of 6b8b970 to global routing, side by side:

- A: a soft blockage at 60% over the south-west corner (22 x 42 um from the core's corner), and the east strip held
  at 40% in place of 20%;
- B: the same, and the placement padding (one free site on the right) kept only for AO22x1, OA211x2, AND5x1 and
  OR5x1, which carried the most detailed-routing markers per cell in the first routed design, in place of ten
  masters.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - south-west corner after global placement
     - 464 of 924 um2
     - 464 of 924 um2
   * - tree stage WNS, TNS at SS
     - -285.5 ps, -278.3 ns
     - -135.9 ps, -202.0 ns
   * - hold at FF after the tree stage
     - -12.2 ps
     - -12.2 ps
   * - flow's utilization at the tree stage
     - 77.0%
     - 77.0%
   * - global routing
     - stopped in its extra iterations, with edges over after the first 30
     - no edge over, -111.2 ps, +9.9 ps hold at FF

Floorplan B was kept (4b3be4c). The padding acts only on the detailed placer's legal places, where about 50,000
cells kept a free site with ten masters padded; how that cost A 150 ps of setup at the tree stage was not traced. The
clean build of B continues as signoff-16.
