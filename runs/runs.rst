Runs
====

One line for each run that decided something. Timing is at the SS corner with 5% derates, 32 ps setup uncertainty,
scan flip-flops and clock gates in, wires estimated from placement, and an ideal clock. Hold is at the FF corner.
From cts-1 on, the clock is propagated through the built tree. Overflow is that of global routing, and DRC is the
detailed router's count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - size-32
     - 530e1ab, 32 warps
     - synthesis
     -
     -
     -
     -
     -
     - 12,783
     - :doc:`size`
   * - size-24
     - 72cc247, 24 warps
     - synthesis
     -
     -
     -
     -
     -
     - 10,890
     - :doc:`size`
   * - size-units
     - 3b15d10, 24 warps (frozen)
     - synthesis by unit, hierarchy kept
     -
     -
     -
     -
     -
     - 11,989
     - :doc:`size`
   * - place-1
     - 530e1ab, 32 warps
     - placement, repair_design only
     - -1,375
     - -10,315
     - -14
     - not run
     - not run
     - 13,969
     - :doc:`place-1`
   * - place-2
     - 530e1ab, 32 warps
     - placement with timing repair
     - -113
     - -465
     - -14
     - not run
     - not run
     - 15,443
     - :doc:`place-1`
   * - place-3
     - 42cf52b, 24 warps
     - placement with timing repair
     - -59.8
     - -39.7
     - -13.4
     - not run
     - not run
     - 13,130
     - :doc:`place-3`
   * - place-4
     - 42cf52b, 24 warps
     - placement with timing repair, SLVT allowed
     - -34.5
     - -7.69
     - -13.4
     - not run
     - not run
     - 13,111
     - :doc:`place-5`
   * - cts-1
     - 42cf52b, 24 warps
     - clock tree with setup and hold repair
     - -22.0
     - -0.12
     - +5.3
     - not run
     - not run
     - 14,297
     - :doc:`cts-1`
   * - route-1
     - 42cf52b, 24 warps
     - detailed routing, stopped after its first pass
     - -5.2 at global routing
     - -0.01
     - +10.0
     - 0
     - 59,458 after the first pass
     - 14,297 before routing
     - :doc:`route-1`
   * - place-5
     - 3b15d10, 24 warps (frozen)
     - placement with timing repair, SLVT allowed
     - -26.6
     - -1.90
     - -14.0
     - not run
     - not run
     - 13,269
     - :doc:`place-5`
   * - cts-2
     - 3b15d10, 24 warps (frozen)
     - clock tree with setup and hold repair
     - -2.1
     - -0.003
     - -1.5
     - not run
     - not run
     - 14,408
     - :doc:`cts-1`
   * - route-2
     - 3b15d10, 24 warps (frozen)
     - detailed routing, three passes, and GDS
     - +4.2 at global routing
     - 0.0
     - -1.5
     - 0
     - 17,591
     - 14,457
     - :doc:`route-2`
   * - signoff-1
     - 3b15d10, 24 warps (frozen)
     - whole sign-off on the routed database and GDS
     - -94.8 (extracted)
     - -24.0
     - +5.3
     - 0
     - 17,591 router markers, 950 LVS shorts
     - 14,457
     - :doc:`signoff-1`
   * - place-6
     - 3b15d10, 24 warps (frozen); AO221 and AO32 left out
     - placement, routability- and timing-driven, with the macros' own supply straps
     - +20.3
     - 0.0
     - -14.7
     - not run
     - not run
     - 13,539
     - :doc:`diagnosis-1`
   * - cts-3
     - as place-6
     - clock tree with setup and hold repair
     - -0.6
     - -0.001
     - -2.4
     - not run
     - not run
     - 14,592
     - :doc:`diagnosis-1`
   * - route-3
     - as place-6
     - global routing, eight passes of detailed routing, setup repair on the extracted parasitics, GDS
     - +32.9 (extracted)
     - 0.0
     - +3.0 (extracted)
     - 0
     - 0 after eight passes
     - 14,643
     - :doc:`route-3`
   * - signoff-2
     - as place-6
     - whole sign-off on the database of the route stage (patch shapes lost) and its GDS
     - +32.9 (extracted)
     - 0.0
     - -1.5 at SS
     - 0
     - 41,661 in sign-off's routing check, 28,259 DRC markers in 77 windows, no LVS short
     - 14,643
     - :doc:`signoff-2`
   * - signoff-3
     - as place-6
     - route stage again with its own extraction session, GDS and whole sign-off
     - +32.9 (extracted)
     - 0.0
     - -1.5 at SS
     - 0
     - 0 in sign-off's routing check and DRC, no LVS short or open
     - 14,643
     - :doc:`signoff-3`
   * - views-1
     - 8d14073, as cts of make signoff
     - hand-off views of the clock-tree database and their readback check; fails on the scan-enable tree's SPEF
     -
     -
     -
     -
     -
     -
     - :doc:`views-1`
   * - views-2
     - 3cd2f39, as cts of make signoff
     - make views on the clock-tree database; the base's views pass their check
     -
     -
     -
     -
     -
     -
     - :doc:`views-1`
   * - bench-1
     - the changed architecture, 24 warps
     - sign-off's bench, coverage and mutants on the RTL, and the four-state run
     -
     -
     -
     -
     -
     -
     - :doc:`bench-1`
   * - size-2
     - the changed architecture, 24 warps
     - flat synthesis by the flow, and synthesis by unit
     -
     -
     -
     -
     -
     - 15,669
     - :doc:`size-2`
   * - congestion-1
     - as place-6; pin-dense gates padded, M2 adjustment 0.55
     - global routing with repair; detailed routing not run
     - +27.8 at global routing
     - 0.0
     - -0.0 at global routing
     - 0
     - not run
     - 14,188
     - :doc:`congestion-1`
   * - bench-2
     - the changed architecture, 24 warps
     - sign-off's bench, coverage and mutants on the RTL, with the seven cases of the third review
     -
     -
     -
     -
     -
     -
     - :doc:`bench-2`
   * - bench-3
     - as bench-2
     - the same, with cases aimed at bench-2's surviving mutants
     -
     -
     -
     -
     -
     -
     - :doc:`bench-2`
   * - bench-4
     - as bench-2
     - the same, with the eager front end and the exits cases open and taper
     -
     -
     -
     -
     -
     -
     - :doc:`bench-2`
   * - place-7
     - 3b15d10, 24 warps (frozen); flow of 3cd2f39
     - placement with the planned scan-enable tree (four buffers in series)
     - +20.3
     - 0.0
     - -14.7
     - not run
     - not run
     - 13,524
     - :doc:`route-4`
   * - cts-4
     - as place-7
     - clock tree with SRAM clock buffers, chains ordered through the tree, setup and hold repair (1,576 delay cells)
     - +21.5
     - 0.0
     - -6.7
     - not run
     - not run
     - 14,148
     - :doc:`route-4`
   * - route-4
     - as place-7; route stage of 85e3ed9
     - global routing, eight passes of detailed routing, swaps, hold on the routed design one corner a session, GDS
     - +32.9 (extracted)
     - 0.0
     - +6.1 (extracted, one corner a session; +19.3 at SS)
     - 0
     - 1 after eight passes
     - 14,168
     - :doc:`route-4`
   * - place-8
     - the changed architecture (bench-4), 24 warps; flow of 85e3ed9 with congestion-1
     - placement; the clock-tree stage stops with a segmentation fault
     - -382.8
     - -3,036.7
     - -13.7
     - not run
     - not run
     - 19,379
     - :doc:`place-8`
   * - place-9
     - 3e5dd4a, 24 warps: C1's head in a held copy
     - placement
     - -267.6
     - -2,261.4
     - -13.9
     - not run
     - not run
     - 19,474
     - :doc:`place-9`
   * - place-10
     - 557c99b: as place-9, with the second clock gate and the level tests in two forms
     - placement
     - -188.3
     - -1,484.2
     - -14.8
     - not run
     - not run
     - 19,044
     - :doc:`place-10`
   * - size-3
     - cb5a2b3, 24 warps
     - synthesis, flat and by unit
     -
     -
     -
     -
     -
     - 15,731
     - :doc:`size-3`
   * - place-11
     - cb5a2b3: as place-10, with the per-warp transfer test, the stall-free select and the chains tested both ways
     - placement
     - -144.0
     - -971.0
     - -14.2
     - not run
     - not run
     - 19,028
     - :doc:`place-11`
   * - cts-5
     - as place-11; flow with the stage's fault mended (0aabffc)
     - clock tree built and chains stitched; stopped in setup repair
     - -267.2 (propagated clock, before repair)
     - -1,518.4
     - not taken
     - not run
     - not run
     -
     - :doc:`cts-5`
   * - place-12
     - 9cbef51: as place-11, with the side-written fields' gate opened from flip-flops
     - placement
     - -110.1
     - -627.4
     - -12.9
     - not run
     - not run
     - 19,012
     - :doc:`place-12`
   * - cts-6
     - as place-12; at most 3,000 setup moves after the tree
     - clock tree built; stopped in setup repair after 25 minutes
     - -216.6 (propagated clock, before repair)
     - -1,126.9
     - not taken
     - not run
     - not run
     -
     - :doc:`cts-6`
   * - cts-7
     - as cts-6, at most 300 setup moves
     - clock tree built; stopped in setup repair after 15 minutes
     - -216.6 (before repair)
     - -1,126.9
     - not taken
     - not run
     - not run
     -
     - :doc:`cts-6`
   * - cts-8
     - as place-12; no setup move after the tree, hold repaired
     - clock tree, chains stitched, 2,165 delay cells
     - -215.2
     - -1,120.8
     - -10.6
     - not run
     - not run
     - 19,859
     - :doc:`cts-8`
   * - cts-9
     - as place-12; probe: 22.5% SL swaps at placement, ahead of the tree
     - global routing on the swapped placement (tree stage -123.3 ps)
     - -123.9
     -
     - -8.5
     - 0
     - not run
     - 19,926
     - :doc:`cts-9`
   * - route-5
     - as cts-8; no setup move at global routing or in the swap; route stage on eight threads
     - GDS; the route stage's first attempt, on twelve threads, was killed for want of memory
     - -320.4 (extracted)
     - -2,038.5
     - +6.12 (FF, one corner a session)
     - 0
     - 0
     - 20,068 with taps
     - :doc:`route-5`
   * - signoff-4
     - as route-4; checkout at 85e3ed9
     - whole sign-off on the route-4 database and GDS, with the target check, scan shift and swap-guard test
     - +32.9 (extracted)
     - 0.0
     - +6.1 (worst corner)
     - 0
     - 1 in sign-off's routing check (M4 end-of-line keep-out); DRC and LVS pass
     - 14,168
     - :doc:`signoff-4`
   * - views-3
     - as route-4
     - make views-base on the routed database, and the fault test
     -
     -
     -
     -
     -
     -
     - :doc:`views-1`
   * - eco-1
     - as route-4; ECO of 3baa6a0
     - I/O-budget and bus-move ECO on the route-4 database, up to its detailed routing
     - +20.8 (estimated from placement)
     -
     -
     -
     - not finished
     -
     - :doc:`eco-1`
   * - bench-5
     - cb5a2b3, 24 warps
     - sign-off's bench, coverage and mutants on the RTL, with cases aimed at the survivors of its draw
     -
     -
     -
     -
     -
     -
     - :doc:`bench-5`
   * - route-6
     - 9cbef51 (flow of bf0406d)
     - swap stage; first attempt killed in detailed routing for want of memory
     - -204.6 (extracted, after swaps; -333.6 before)
     -
     -
     - 0
     -
     -
     - :doc:`route-6`
   * - signoff-5
     - as route-5; checkout at 516e287
     - whole sign-off on the route-5 database and GDS, with the target check, scan shift and swap-guard test
     - -320.3 (extracted)
     - -2,039
     - +6.1 (worst corner)
     - 0
     - 0 in sign-off's routing check; DRC and LVS pass
     - 20,068 with taps
     - :doc:`signoff-5`
   * - signoff-6
     - 9cbef51 (flow of f4224b7, then 9c69b20); clean checkout, make signoff
     - swaps as route-6; both route-stage attempts crashed after placing fill cells in the routing session (292 and 0 markers)
     - -204.6 (extracted, after swaps)
     -
     -
     - 0
     - 0 after detailed routing; 292, then 0, in the route stage's crashed sessions
     -
     - :doc:`signoff-6`
   * - views-4
     - as route-5
     - hand-off views of the base written and read back (make views-base)
     -
     -
     -
     -
     -
     -
     - :doc:`views-4`
   * - signoff-7
     - 9cbef51 (stages to the swaps at f4224b7, route stage at b247bf9, the rest at c3865d7); clean checkout, make signoff
     - route stage (ten hold cells, two routing sessions, the last steps by hand after the session crashed as it ended), stream, target check, scan shift, whole sign-off: SIGNOFF FAIL (electrical: 17 scan-enable slews), slack open
     - -204.2 (sign-off, SS)
     - -790.6
     - +6.0 (FF)
     - 0
     - 0 in sign-off's routing check; DRC and LVS pass
     - 19,916
     - :doc:`signoff-7`
   * - eco-2
     - as signoff-7; placement at a68c3b2, routing at c3865d7 with the wrapper of a68c3b2
     - ECO placed and repaired on signoff-7's base (579 cells changed, 0.4%); routing of the 1,138 changed nets stopped in its second pass (20,731, then 15,776 markers)
     - +19.9 (interface paths, placement estimate)
     -
     -
     -
     - 15,776 markers when stopped
     -
     - :doc:`eco-2`
   * - views-5
     - as signoff-7
     - hand-off views of the base written and read back (28 of 28 items), fault test failing as it must; ECO views not written
     -
     -
     -
     -
     -
     -
     - :doc:`views-5`
   * - eco-3
     - as signoff-7; ECO at e1b376e (every signal net routed again)
     - ECO placed as eco-2, every net routed again: global routing with no overflow (+10.7% wire length), detailed routing to no marker in six passes (2 h 04 min); hold -39.17 ps at FF (262 endpoints) with the clock nets rerouted; the hold routing session crashed as it started
     - +19.9 (interface paths, placement estimate)
     -
     -
     - 0
     - 0 (53,530 after the first pass)
     -
     - :doc:`eco-3`
   * - cts-10
     - 9cbef51; flow of c39f1b5, clean clone
     - tree stage with the swaps at placement (22.5% SL) and the scan-enable regions of at most 32 tiles
     - -123.4
     - -270.7
     - -10.6 (before the route stage)
     -
     -
     -
     - :doc:`cts-10`
   * - sizing-1
     - 9cbef51; flow of 7fef7dd, probe flow/probes/size_up.tcl on cts-10's tree stage
     - one round of sizing of the drivers on failing paths with 40 ps of slew or more (1,245 cells); a second round made the worst slack worse
     - -112.4 (from -123.4)
     - -227.7 (from -270.7)
     -
     -
     -
     -
     - :doc:`sizing-1`
   * - signoff-8
     - 9cbef51; clean clone of 7fef7dd to the swaps, route stage at 82e76c7 to 557c8ed
     - global routing (no overflow), detailed routing to no marker in six passes (86 min, 41.5 GB), swaps to 30.0% SL, sizing of 417 drivers; route stage stopped in its routing (six sessions under jemalloc crashed before routing, two under the C library's allocator reached 40% and 20% of the first pass at 43 GB); sign-off not run
     - -230.2 routed, -217.9 swapped, -186.6 sized (wires as routed)
     - -1,069.5 routed, -675.7 sized
     - +3.8 routed; 4 delay cells at FF
     - 0
     - 0
     -
     - :doc:`signoff-8`
   * - logic-1, place-13
     - 65ba743 (C1 restructured, equivalence proved)
     - logic-only timing of each commit's synthesis, then placement in a clean clone; make test passed
     - -57.0 logic only; -19.5 placed (from -110.1)
     - -16.0 logic only; -3.3 placed
     - -14.3 placed
     -
     -
     -
     - :doc:`logic-1`
   * - size-4
     - 65ba743
     - synthesis by unit; flat synthesis and placement of the clean build of c0f896e
     -
     -
     -
     -
     -
     - 19,308 placed
     - :doc:`size-4`
   * - signoff-9
     - 65ba743
     - clean build of c0f896e to global routing, again at 283da2b to detailed routing; stopped before the swaps
     - -74.0 tree; -174.6 global routing; -683.6 routed
     - -27.9 tree; -34.3 global routing; -501.0 routed
     - -0.9 tree; +1.3 global routing
     - 57 at c0f896e; 0 at 283da2b
     - 74
     - 20,248 at global routing
     - :doc:`signoff-9`
   * - bench-6
     - 65ba743, 24 warps
     - sign-off's bench, coverage and mutants on the RTL, with cases aimed at the survivors of its draw
     -
     -
     -
     -
     -
     -
     - :doc:`bench-6`
   * - signoff-10
     - 65ba743
     - floorplan to global routing at a046af2 (cr pins over the head file) in signoff-9's clone; stopped in detailed routing
     - -48.9 placed; -62.7 tree; -127.3 global routing
     - -42.4 placed; -23.3 tree; -95.9 global routing
     - -13.3 global routing
     - 0
     -
     - 19,253 placed
     - :doc:`signoff-10`
   * - signoff-11
     - 65ba743
     - clean build of main at 54eb08d: routed with no marker, swapped and sized; the route stage's hold routing stopped at pin access and was killed for memory
     - -48.9 placed; -62.7 tree; -127.3 global routing; -262.3 routed; -256.2 swapped; -257.2 sized
     - -42.4 placed; -23.3 tree; -95.9 global routing; -1,002.7 routed; -668.6 swapped; -377.4 sized
     - -13.3 global routing; -3.8 routed
     - 0
     - 0
     - 20,183 at global routing
     - :doc:`signoff-11`
   * - diagnosis-2
     - 65ba743
     - probes on signoff-11's placed, tree and routed databases: buffer chains, skew, the decoder shared across the spine; four fixes tried
     - -62.7 tree, -150.2 with the chains' far loads split; -364.6 and -1,165.7 placed (ideal clock, before repair) with balanced trees
     - -23.3 tree; -178.5 split
     -
     -
     -
     -
     - :doc:`diagnosis-2`
   * - place-14
     - 65ba743, synthesized without resource sharing
     - synthesis to global routing from 54eb08d with ``-noshare``, and the bus gates clocked later by a probe
     - -10.8 placed; -128.5 tree; -128.6 global routing
     - -0.7 placed; -3.2 tree; -7.8 global routing
     - -14.7 placed; +4.7 tree; +2.7 global routing
     - 0
     -
     - 19,227 placed
     - :doc:`place-14`
   * - place-15
     - 741e4d0
     - synthesis to the tree stage, with the write-bus gates opened for the warp of any valid operation in C1
     - -12.7 placed; -44.0 tree
     - -0.8 placed; -4.1 tree
     - -15.1 placed; +1.5 tree
     - not run
     -
     - 19,329 placed
     - :doc:`place-15`
   * - bench-7
     - 0cda6b3
     - the bench, coverage and mutants on the RTL with the three faults mended, at 24 and 32 warps
     -
     -
     -
     -
     -
     -
     - :doc:`bench-7`
   * - constraints-1
     - 2b5fd55, constraints of ebf60e9
     - scan_en timed in mode shift on a placed database, and the fast hold session's guard in a stand-in run
     - +5,530.3 from scan_en in shift
     -
     - +243.0 from scan_en in shift
     -
     -
     -
     - :doc:`constraints-1`
   * - size-5
     - 0cda6b3
     - synthesis by unit, and the flat count of signoff-12
     -
     -
     -
     -
     -
     -
     - :doc:`size-5`
   * - signoff-12
     - 0cda6b3, flow of 53b020a
     - clean build to global routing; overflow left after 30 and after 60 iterations, stopped
     - -13.5 placed; -89.7 tree
     - -2.5 placed; -15.6 tree
     - -15.6 placed; +2.6 tree
     - 24 after 30 iterations
     -
     -
     - :doc:`signoff-12`
   * - place-16
     - 0cda6b3, flow of 766eed2
     - placement with the timing-driven repair left virtual; not kept
     - -630.9 placed
     -
     -
     - not run
     -
     -
     - :doc:`place-16`
   * - size-6
     - d1a960e
     - synthesis by unit, and the flat count of signoff-13
     -
     -
     -
     -
     -
     -
     - :doc:`size-6`
   * - bench-8
     - d1a960e
     - the bench, coverage and mutants on the RTL with the run's two faults mended, at 24 and 32 warps
     -
     -
     -
     -
     -
     -
     - :doc:`bench-8`
   * - signoff-13
     - d1a960e, flow of e5ad325, then d6e58aa from place-17's tree database
     - clean build; from place-17's tree, global routing with 1,341 edges over (0.25 kept back on M4 to M7), then 36
       (0.15); its repair stalled twice; with the repair ahead of routing, 131 edges over and -153.3 ps at global
       routing; stopped there for the RTL change
     - -14.4 placed; -225.6 tree (limit 16); -153.3 global routing
     - -4.2 placed; -33.1 tree (limit 16); -6.6 global routing
     - -13.6 placed; -2.7 tree (limit 16); +8.6 global routing
     - 1,341; 36; 131
     -
     - 20,192 placed (limit 16)
     - :doc:`signoff-13`
   * - place-17
     - d1a960e, flow of d6e58aa
     - synthesis to the tree stage with the flow's fanout limit at 32; kept
     - -122.3 placed (one scan hop; -22.9 functional); -152.9 tree
     - -14.2 placed; -6.1 tree
     - -14.3 placed; +1.5 tree
     -
     -
     - 20,015 placed
     - :doc:`place-17`
   * - size-7
     - 453c8cb
     - synthesis by unit, and the flat count of signoff-14
     -
     -
     -
     -
     -
     -
     - :doc:`size-7`
   * - bench-9
     - 453c8cb
     - the bench, coverage and mutants on the RTL with the run's anchor and broken barriers, at 24 and 32 warps; the
       directed cases against f0b183c's RTL
     -
     -
     -
     -
     -
     -
     - :doc:`bench-9`
   * - signoff-14
     - 453c8cb, flow of 4ac76d3
     - clean build to global routing, 4,262 edges over (south-west corner); two placement options tried, neither
       routed; detailed routing as a measurement, 133,715 violations after its first pass, killed at 39 GB in the
       second
     - -47.0 placed; -147.6 tree; -148.4 global routing
     - -87.9 placed; -71.8 tree; -53.7 global routing
     - -14.3 placed; +4.5 tree; +10.1 global routing
     - 4,262
     -
     - 22,092 tree
     - :doc:`signoff-14`
   * - signoff-15
     - 6b8b970, flow of 4ac76d3
     - clean build to global routing, 6,972 edges over (south-west corner); stopped there
     - -86.8 placed; -211.8 tree; -233.5 global routing
     - -366.5 placed; -163.1 tree; -166.9 global routing
     - -14.4 placed; -3.2 tree; +10.0 global routing
     - 6,972
     -
     - 21,856 global routing
     - :doc:`signoff-15`
   * - place-18
     - 6b8b970
     - area and routability trials: flip-flop polarity (fails sign-off's rtl check), fanout limit 64 (more buffers),
       the south-west corner relief with and without the padding of ten masters, to global routing
     - -285.5 tree (ten padded); -135.9 tree (four padded)
     - -278.3 tree; -202.0 tree
     - -12.2 tree
     - edges over (ten padded); 0 (four padded)
     -
     -
     - :doc:`place-18`
   * - signoff-16
     - 6b8b970, flow of 4b3be4c
     - clean build with the corner relief to detailed routing (41 markers after eight passes), swaps and sizing; the
       route stage's hold routing killed at 46.7 GB; sign-off's timing groups as a measurement on the detailed routing
     - -91.2 placed; -135.9 tree; -111.2 global routing; -313.4 routed (sign-off's timing); -240.7 after the sizing
     - -459.5 placed; -202.0 tree; -173.3 global routing; -1,678 routed
     - -13.9 placed; -12.2 tree; +9.9 global routing; -18.1 routed
     - 0
     - 41
     - 21,926 global routing
     - :doc:`signoff-16`
   * - size-8
     - 8850196
     - synthesis by unit, and the flat count
     -
     -
     -
     -
     -
     - 17,958 synthesis
     - :doc:`size-8`
   * - bench-10
     - 7bb4a9d
     - the bench, coverage and mutants on the RTL with the anchor group, at 24 and 32 warps; the directed cases against
       fb60b65's RTL
     -
     -
     -
     -
     -
     -
     - :doc:`bench-10`
   * - bench-11
     - d2b6563
     - the bench, coverage and mutants on the RTL whose group's newest level pops alone, at 24 and 32 warps; the
       directed cases against the RTL of fb60b65 and c932467
     -
     -
     -
     -
     -
     -
     - :doc:`bench-11`
