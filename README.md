# Haderslev-RCU

Haderslev-RCU is the SIMT reconvergence and thread-compaction unit of one streaming multiprocessor. It takes resolved
control-flow results from the two warp schedulers and returns issue groups: a PC and a 32-lane map of the threads that
run from it, with two warps of equal PC packed into one group where their threads fit. It keeps every warp's split
stack and reconvergence stack (top entries in flip-flops, the rest in 16 SRAM macros), eight barrier masks per warp and
the wait and exit masks. The block is built flat in ASAP7 for 937.5 MHz at the SS corner, with 24 warps, on a die of
231.93 x 155.52 um. It comes in two revisions: the base, and the ECO revision, which moves the issue-group ports to
the east edge and is timed at wider budgets on the `cr` inputs and `ig` outputs.

![routed layout](doc/layout.png)

The picture is the detailed routing of run signoff-16 (RTL of 6b8b970, `make picture IMAGE_STAGE=detail_route`),
its last routed database, with the macros in the middle columns.
[doc/placement.png](doc/placement.png) shows the placement of the restructured C1 (RTL of 65ba743, the clean build of
signoff-9, as place-13) with the macros, the keep-out (green) and the pins of each edge (`cr` north, `ig` south, the
rest west).

## Release 1.0

Release 1.0 has not been made, and the block is not signed off.

The layout of record is the clean build of signoff-16: the RTL of 6b8b970 with the constraints and flow of 4b3be4c,
from synthesis. Global routing ended with no edge over and detailed routing with 41 markers after eight passes. The
route stage's threshold-voltage swaps and sizing ran, but its hold routing session, which routes the sized cells' and
the delay cells' nets again and went over the whole die, was killed by the kernel at 46.7 GB in its first pass (run
signoff-16), so the build has no routed database after its swaps, no GDS and no sign-off. Its RTL holds the mends that
the bench found since signoff-7, each with directed cases that fail on the RTL before it (runs bench-7, bench-8 and
bench-9): C1 holds a transfer while an internal test of its warp is pending, a held result is clipped only once no
other wait holds it, the run past the copies pops only with a copy 2 that pops with no threads, and the run keeps its
anchor, its broken barriers and a side mask. Its constraints time `scan_en` in mode shift through its tree, and its
route stage's fast hold session guards SS setup (run constraints-1). The floorplan holds the core's south-west corner
at 60% placement density and the east strip at 40%, and only the four gates with the most routing markers per cell
keep a free site beside them (run place-18): global routing then ends with no edge over, where that of signoff-15 left
6,972.

The RTL on main (8850196 and later) adds an anchor group to the run past the copies, with a side mask for its newest
level (runs bench-10 and bench-11), so that a chain of outer levels that each hold threads outside the level above
collapses at t+15, where 6b8b970 gives t+23 or t+31. That RTL has not been laid out. Its flat netlist has 4.4% more
logic cells and 3.4% more cell area than that of 6b8b970 (run size-8), so its placement will be denser than that of
signoff-16.

The ECO revision has not been laid out on the base of signoff-16. It last routed on the base of signoff-7 (RTL of
9cbef51) in run eco-3, where hold at FF missed by 39.17 ps after its clock nets were routed again. The ECO on main
keeps the clock nets' wires, and it, its check, its sign-off and its views have not run.

The last base that reached sign-off before signoff-16 is that of signoff-7 (RTL of 9cbef51): SIGNOFF FAIL, with setup
at SS -204.2 ps and 17 scan-enable pins over the slew limit; its views were written and read back (run views-5).

## Results

Function figures are those of the RTL on main (8850196, runs bench-11 and the CI run of 7be432d). Base figures are
from signoff-16, the clean build of the RTL of 6b8b970 with the flow of 4b3be4c; where that build has not been
judged, the figure of signoff-7 (RTL of 9cbef51), the last base that reached sign-off, is given as such. ECO figures
are from eco-2 and eco-3 on the base of signoff-7. Placed figures are at SS with 5% derates and 32 ps setup
uncertainty, wires estimated from placement and an ideal clock; routed figures use parasitics extracted from the
routes.

| target | limit | base | ECO | run (commit) | state |
|---|---|---|---|---|---|
| bench, twelve runs on the RTL | all pass | 12 of 12, at 24 and at 32 warps | no logic change | bench-11, CI (7be432d) | closed |
| `results_per_cycle` (workload, pairing on) | at least 2.0 | 2.0000 | no logic change | CI (7be432d) | closed |
| `groups_per_cycle` | at least 2.0 | 2.0000 | no logic change | CI (7be432d) | closed |
| `result_to_issue_max` | at most 8 cycles | 6 | no logic change | CI (7be432d) | closed |
| result to group after every thread of a nested region exits | at most 8 cycles | 6 at one to three levels; 15 for a collapse past the three level copies, for any number of empty levels (four to seven measured), also after chains of outer levels that hold threads outside the levels above; by t+36 at 24 warps with every warp of a half collapsing at once, as the specification derives; 11 cycles a level in the kinds of program listed under What is open | no logic change | bench-11 (8850196) | open (pending) |
| line and branch coverage | 90% | 100% and 100% (1,546 lines, 526 branches) | | bench-11 (8850196) | closed |
| mutants, all modules and control logic | 85% and 70% | 96.7% and 100% (29 of 30, 20 of 20) | | CI (7be432d) | closed |
| four-state run, no unknown control output after reset | none | none | | CI (7be432d) | closed |
| cells | about 50,000 as estimated; the planned size, within 10% | planned 142,290 logic cells for 8850196 and 136,283 for 6b8b970; the routed count of signoff-16 not judged; 119,743 routed against the planned 119,968 in signoff-7 | 579 cells added, moved or resized at placement (0.4%, eco-2) | size-8, size-7, signoff-16 | closed for signoff-7; open for signoff-16 |
| placed setup WNS at SS | -53 ps or better | -91.2 ps | | signoff-16 | open |
| starting utilization | 50% | 73.8% of the core (cells, taps and macros) after global placement; 75.7% for the RTL of 8850196, a listed miss of the floorplan check's bound of 75% | | signoff-16, CI (7be432d) | open |
| floorplan check (keep-out, pin sides and order, macros, straps, layers, scan chains, scan-enable depth) | the plan's | 31 of 31 items; 30 and the utilization listed as a miss for 8850196 | | signoff-16, CI (7be432d) | closed but the utilization |
| global-routing overflow, detailed-routing markers | 0 | 0 and 41 after detailed routing (eight passes); the route stage's hold routing was killed at 46.7 GB | 0 and 0 with every net routed again (eco-3) | signoff-16; eco-3 (e1b376e) | open |
| setup WNS at SS, func, sign-off | 0 | signoff-16 not judged; sign-off's timing run as a measurement on its detailed-routing database: -313.4 ps (13,689 of 46,330 endpoints), and -240.7 ps after the swaps and sizing by the flow's own timing; signoff-7: -204.2 ps | not judged | signoff-16, signoff-7 | open (pending) |
| hold WNS, sign-off, every corner and mode | 0, with a stated 6 ps margin left in the block | signoff-16 not judged; the same measurement before the hold repair: -18.1 ps at FF (223 endpoints), -12.6 ps at SS, -11.2 ps at TT, and the route stage's FF session left 167 endpoints below zero, worst -18.30 ps, 321 held short by its SS setup guard; signoff-7: +6.0 ps at FF | not judged | signoff-16, signoff-7 | open |
| slew, capacitance, fanout (Liberty limits) | none over | signoff-16 not judged; the same measurement: 235 pins over the 320 ps slew limit at SS (scan inputs and some gate inputs, up to 609 ps) and one output over its capacitance limit, and 216 slew violations after the swaps by the flow's count; signoff-7: 17 scan-enable pins over the slew limit | not judged | signoff-16, signoff-7 | open |
| clock insertion and skew, `clk` and `ring_clk` at SS | 450 and 100 ps; 1000 and 200 ps | signoff-16 not judged; signoff-7: 376.4 and 87.0 ps; 58.7 and 3.7 ps | clock tree unchanged | signoff-7 target check | open for signoff-16 |
| utilization after routing | 70% at most | 77.0% at the tree stage and global routing (flow's figure, cells and taps over the core less the macros) | not judged | signoff-16 | open |
| SLVT share after routing | 35% at most | 30.0% after the swaps (50,147 of 167,161 cells, fill included; flow's count) | not judged | signoff-16 | open: the flow's count on a database that the route stage did not finish; no target check |
| static IR drop, power, equivalence, crossings, gate-level bench, LVS, DRC, scan shift on the routed design | the requirements' | signoff-16 not judged; all passed for signoff-7 but the slew and setup items above | not judged | signoff-7 | open for signoff-16 |
| sign-off, whole run | SIGNOFF PASS | signoff-16 not run; signoff-7: SIGNOFF FAIL | not run | signoff-7 | open |
| ECO: pins on the east edge in order, at most 4% of cells added or moved, clock network unchanged | the requirements' | | placed with the pins on the east edge in order and 0.4% of cells changed on the base of signoff-7; the check runs on the routed database and has not run | eco-2 | open |
| hand-off views read back | the check's tolerances | not written for signoff-16, which has no routed database after its swaps; 28 of 28 items for signoff-7 | not written | views-5 (c3865d7) | open |

The open items with three recorded attempts are in `signoff/pending` (setup at SS and the collapse past the three
level copies). The unit is built with 24 warps, the lowest value of the architects' range. Its planned size is the
logic-cell count of the flow's flat synthesis; `make size` gives its breakdown by unit, which the specification lists
under Sizes and margins with the reasons it exceeds the requirement's estimate. The block is flat, so its flat timing
is its own timing.

## What is open and why

- **Setup at SS** (signoff-16: -313.4 ps on the extracted routes, -240.7 ps after the swaps and sizing on the routed
  wires, not judged by sign-off; signoff-7: -204.2 ps). The failing paths run from C1 of each half (its operation
  flags and its held copy of the warp's head) into the twelve warps' head fields and the held copy. RTL changes,
  threshold-voltage swaps on the routes and sizing of weak drivers took the routed miss of signoff-7 from 333.6 ps to
  204.2 ps (runs place-8 to place-12, route-6, sizing-1). C1 restructured with its behaviour proved unchanged
  (logic-1) placed at -19.5 ps, but its clean builds lose the margin after the tree, behind chains of buffers that the
  timing-driven placement strings along a select's Steiner tree (diagnosis-2, place-16, place-17). signoff-16 reads
  -91.2 ps placed, -135.9 ps at the tree and -111.2 ps at global routing. The next steps are the select chains' far
  loads given a branch of their own behind a strong buffer once the tree is built, and the SL share kept for the
  routes. The head write-back stage that the specification proposes was reviewed from the requirements and the
  specification alone (Design review, WB1 to WB11): it has five serious faults to mend before any RTL, and it is not
  built.
- **The route stage of signoff-16.** Its hold routing session takes the wires off the nets of every resized, moved and
  delay cell (2,188 nets) and reroutes them with the router's full first passes over the die, and at 6 threads it grew
  past the machine's 47 GB in its first pass (58,897 violations at 70%). A routed database after the swaps, the sizing
  and the hold repair, and with it the GDS, the target check, the scan shift on the routed design, sign-off and the
  views, needs a hold routing that fits in memory: fewer threads, or fewer nets taken up at once.
- **Utilization.** The outline was fixed at RTL freeze for 50% starting utilization, and the RTL has grown since (the
  specification's Sizes and margins). signoff-16 holds 73.8% of the core in cells, taps and macros after global
  placement and 77.0% of the core less the macros in cells and taps after the tree, against 70% after routing. The RTL
  on main fills 75.7% after global placement, which the floorplan check reports as a listed miss of its bound of 75%.
  The RTL on main adds 3.4% of cell area (size-8).
- **Collapse past the three level copies** (15 cycles against 8, for any number of empty levels), derived in the
  specification (Every thread of a region exiting). Some kinds of program still read the empty levels past the copies
  back one internal test at a time, 11 cycles each: a live thread that the run's union still holds after BREAKs or
  BMOV in took it out of the run's levels; the older empty levels of an anchor group while another of its levels keeps
  a live thread outside the level above it or fails a barrier test; all of a group's empty levels once a pop has lent
  its newest level to copy 2; the levels below a group that replaced an older one or lost them by a BMOV in; an anchor
  group that the head forgot, never kept or whose side masks hold threads that have left it; and a departed level that
  levels not departed separate from the run (Run past the copies, and the review's items RP3 to RP9 in
  doc/design_review.rst). The layout of signoff-16 has the RTL of 6b8b970, whose single anchor also leaves a chain of
  outer levels to be read back (t+23 and t+31 in cases chain3, chain4 and chain_three).
- **The RTL on main is not laid out.** The anchor group and the newest level's side mask (40 flip-flops a warp and 40
  in each half's held copy) are in the RTL of 8850196, which has been synthesized (size-8) but not placed. The anchor
  group has been checked by the bench's directed cases (runs bench-10 and bench-11) and, before the newest level's
  side mask was added, by random programs against the model (bench-10), not by a review from outside this work.
- **Scan-enable slew.** The region buffer `scan_enable_region_0_1` (BUFx12f) drove 64 tile buffers over 55 x 33 um in
  signoff-7, and the 17 farthest inputs saw up to 399 ps against 320 ps. The scan stitch now gives a region buffer at
  most 32 tiles, and mode shift times `scan_en` itself through that tree against a virtual clock of the shift cycle
  (constraints-1). Sign-off's timing run as a measurement on the detailed-routing database of signoff-16 found no
  scan-enable pin among its 235 pins over the slew limit at SS and timed `scan_en` through its tree with 5.18 ns of
  setup slack; the finished layout has not been judged.
- **The ECO revision.** The issue-group outputs keep the base's flip-flops beside the south edge, so each of the 532
  moved nets crosses to the lowest 51 um of the east edge. In run eco-3, on the base of signoff-7, the ECO took every
  signal net up and routed it again: no overflow and no marker, but hold at FF fell to -39.17 ps on 262 endpoints,
  most likely since the clock nets were routed again too. The ECO now keeps the clock nets' wires as the base routed
  them. It has not run on the base of signoff-16, and its check, sign-off and views have not run.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, checks that the test images match their programs, runs
`signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage`, the bench on the RTL built with 32 warps
(`make bench-32`, and shows it failing on an image with one expected group moved), the four-state Icarus run (and
shows it failing without a reset), the flow through global placement, the floorplan check on the placed database (and
shows it failing on a database with planted faults; an item listed as a known miss in checks/floorplan_check.py is
reported as MISS with its reason and does not fail it), the scan shift simulation through every chain (and shows it
failing on a broken chain), and `signoff run --early` on the placed database. `make test` runs these parts four at a
time. A run of `.ci/run` on a clean clone of 7be432d with an empty HOME passed in 16.5 minutes, beside the route
stage of a build; the commits after it change documents and run records only.

`make signoff` rebuilds every result from the sources to GDS, runs the project's own target check, the swap stage's
guard test (it must stop on a resized and on a moved cell) and the scan shift simulation on the routed database, the
whole `signoff run signoff/rcu.toml`, then the ECO with its check and sign-off, and the hand-off views of both
revisions. It runs outside CI. In the clean build of signoff-16 (about 162,000 cells after the tree) on this
machine, eight threads a stage and twelve for detailed routing, synthesis took 6 minutes, the floorplan to global
placement 12, placement 12, the tree 10, global routing 12, detailed routing 73 (45.4 GB peak with jemalloc), the
extraction and swaps 8, the size stage 9 and the hold repairs 4. The routing sessions need most of the machine's
47 GB, so nothing heavy runs beside them. Global and detailed routing load jemalloc (Debian's libjemalloc2, which
`.ci/run` installs); the hold routing session runs with the C library's allocator in four arenas, since sessions
under jemalloc took signal 11 before routing in the build of signoff-8.

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, jemalloc (libjemalloc2, for the routing stages), Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow). `build/` holds every generated file and is
not committed.

| target | what it does |
|---|---|
| `make test` | everything above |
| `make signoff` | the flow to GDS, the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make -f flow/Makefile synth` / `floorplan` / `grid` / `global_place` / `place` / `cts` / `global_route` / `detail_route` / `swap` / `route` / `gds` | flow stages, each restarting from the last database whose inputs did not change; `swap` repairs setup by threshold-voltage swaps on the extracted parasitics, `route` sizes up weak drivers on failing paths, mends hold on the routed design one corner a session and routes the changed nets again |
| `make size` | cells, flip-flops and inverters of every unit, from a synthesis that keeps the hierarchy |
| `make target-check` | utilization, SLVT share, clock insertion and skew, keep-out, pins and cell count on the routed design, after the same check has failed on planted faults |
| `python3 model/generate.py` | regenerates the test images in tb/vectors from tests/cases |
| `make bench-32` | every bench run on the RTL built with 32 warps, against images generated for 32 warps |
| `tb/xcheck/run.sh` | the four-state run |
| `tests/cases/bus_gate/run.sh` | the induction proof that the write-bus gates' change leaves the head file's outputs unchanged (`SCOPE=owned` finishes in about ten minutes; `FAULT=hold` must fail); it runs at 766eed2, before the run past the copies gained its union, departed bits, anchor and broken barriers, which its harness does not drive |
| `make picture` | redraws doc/layout.png from the routed database |
| `make placement-picture` | redraws doc/placement.png, the placed design with its macros, keep-out and pins |
| `make eco` | the I/O-budget and bus-move ECO on the routed base database, with its own check (eco/Makefile) |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in build/views, each set read back by its own check, which must also fail on a faulty set |
| `make pin-map` | regenerates the integration notes' pin map (doc/pin_map.inc) from the routed databases |

`flow/probes` holds the probes of earlier runs, which read a database and change it only in a copy of their own: the
tree-stage probes of cts-9 and cts-10 (`place_swap.tcl`), signoff-9 (`gate_balance.tcl`, `pin_repair.tcl`,
`skew.tcl`, `tree_setup.tcl`), sizing-1 (`size_up.tcl`), place-14 (`gate_delay.tcl`) and diagnosis-2
(`path_trace.tcl`, `rebuffer.tcl`, `fanout_tree.tcl`, `chain_split.tcl`), each run on the databases of the build that
its record names, from the commits of those builds (54eb08d for diagnosis-2). They are outside the flow and CI, and
the current layout does not use them.
