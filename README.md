# Haderslev-RCU

Haderslev-RCU is the SIMT reconvergence and thread-compaction unit of one streaming multiprocessor. It takes resolved
control-flow results from the two warp schedulers and returns issue groups: a PC and a 32-lane map of the threads that
run from it, with two warps of equal PC packed into one group where their threads fit. It keeps every warp's split
stack and reconvergence stack (top entries in flip-flops, the rest in 16 SRAM macros), eight barrier masks per warp and
the wait and exit masks. The block is built flat in ASAP7 for 937.5 MHz at the SS corner.

![routed layout](doc/layout.png)

The picture is the routed base of run route-5 (RTL of 9cbef51), with the macros in the middle columns.
[doc/placement.png](doc/placement.png) shows the placement of the RTL on main (run place-12, 9cbef51) with the macros,
the keep-out (green) and the pins of each edge (`cr` north, `ig` south, the rest west).

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the verification plan is in
[doc/verification.rst](doc/verification.rst), and the integration notes for placing the block in the streaming
multiprocessor are in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The block is not signed off. The RTL on main (logic of commit 9cbef51, bench cases of 43037a6) is the changed
architecture that the three bench goals asked for: every bench run passes, the goals are met and both mutant bars
pass (run bench-5, [runs/bench-5.rst](runs/bench-5.rst)). It does not yet meet timing. Five changes made for timing,
each placed in turn (runs place-8 to place-12, [runs/place-12.rst](runs/place-12.rst)), took the placed setup miss at
SS from 382.8 ps to 110.1 ps: C1 reads its head from a held copy loaded in C0, the fields that only C1 writes have a
clock gate of their own, the level tests are formed ahead of WARPSYNC's zero test and of the depth test, the
transfer's completion test is formed for every warp, and the side-written fields' gate opens from flip-flops. The
worst paths left are C1's path to its internal test request and the side port's write of a transfer. Once the tree is
built the miss grows (-216.6 ps before repair in run cts-6), since the skew between the held copy and the heads adds
to it. The specification names the next change (Decisions in C1).

The placement of 9cbef51 went through the clock tree (run cts-8, [runs/cts-8.rst](runs/cts-8.rst): -215.2 ps at SS,
2,165 delay cells for hold) and global routing with no overflow (run route-5, [runs/route-5.rst](runs/route-5.rst)).
Setup repair after placement was taken out of this build, because with the clock propagated each move times the whole
design again (runs cts-6 and cts-7). Detailed routing ended with no marker in 81.5 minutes, at a memory peak of 47.6 GB
on twelve threads, at the machine's limit. The route stage then left hold at +6.12 ps at FF and +22.40 ps at SS, one
corner a session, with 27 delay cells and no marker, after its first attempt on twelve threads had been killed for want
of memory. Against the extracted parasitics setup misses by 320.4 ps at SS. The project's target check passes on the
routed database (utilization 66.5%, `clk` insertion 385.5 ps and skew 94.4 ps, 119,743 logic cells against the planned
119,968), every chain shifts clean, and `signoff run` judged the build (run signoff-5,
[runs/signoff-5.rst](runs/signoff-5.rst)): SIGNOFF FAIL, with 25 checks passing, among them LVS, DRC, the routing check
with no marker, equivalence, static drop (2.48%), every hold item and the gate-level bench on the routed netlist. It
fails on setup at SS in mode func (-320.3 ps, 12,192 of 41,476 endpoints), on one clock pin's slew at TT (77.6 ps
against 60), on the gate-level pending row that nothing fails under any more (now removed) and on the record of
runs/signoff.csv, which needs a run with `--record`.

A second build of 9cbef51 from an empty build folder (run route-6, [runs/route-6.rst](runs/route-6.rst), flow of
bf0406d) carries three flow changes: the routing stages run with jemalloc, after detailed routing with the C library's
allocator was killed at 47 GB in its second pass (peak now 41.6 GB); the clock-tree stage moves a flop left on a branch
net to a leaf, which takes away the clock pin of signoff-5's slew miss; and the swap stage swaps L cells on the
missing paths to SL in timed rounds, which on place-12's placed design took setup at SS from -365.0 ps to +12.4 ps at
20.6% SL (ideal clock). In that build, on the extracted routes, the swaps (30.0% SL) took setup at SS from -333.6 ps to
-204.6 ps. A third build of the same sources from a clean checkout (run signoff-6, [runs/signoff-6.rst](runs/signoff-6.rst))
gave the same figures up to the swaps. Its route stage did not finish: the routing of the ten hold cells stopped
once at pin access on a scan pin, and both of its sessions (the second, from 9c69b20, routed in a new session with no
marker left) crashed right after placing the fill cells, so no routed database was written and that build's stream
and sign-off did not run. From 17e8942 the fill cells go in from a session of their own (flow/fill.tcl), which has
not yet run on a routed database. Each of the router's first three passes reworks the whole die for the ten delay
cells' nets, about 25 minutes each, so the route stage takes hours. The routed figures below are therefore still
those of route-5. On the extracted routes of signoff-6's build the worst path drives long wires from cells of the
smallest drive (OR3x1 at 169 ps of slew, BUFx2 with 14 loads), and no stage after placement sizes a data-path cell,
which is the next change for setup beside the swaps at placement. A probe of swaps at placement, ahead of the tree (run cts-9, [runs/cts-9.rst](runs/cts-9.rst)), took setup at SS from
-215.2 ps to -123.3 ps at the tree stage and from -226.3 ps to -123.9 ps at global routing, at 22.5% SL; it is not
yet in the flow.

The frozen RTL (3b15d10) was built to GDS with the same flow (runs place-7, cts-4, route-4) and signed off except for
one routing marker (run signoff-4, [runs/signoff-4.rst](runs/signoff-4.rst)): setup +32.9 ps at SS, hold +6.1 ps at the
worst corner, DRC and LVS clean, static drop 1.63%. It missed the bench goals, which is why the RTL changed.

The I/O-budget and bus-move ECO (eco/, `make eco`, sign-off configuration rcu-eco) reached placement on the frozen
RTL's database (run eco-1, [runs/eco-1.rst](runs/eco-1.rst)) and has not been routed or signed off. Its repair now
leaves the paths between registers and macros out of its session, so that it mends only the interface paths that the
new budgets tighten. `make views-base` wrote and read back the base's hand-off views of route-5, every item passing (run views-4). `make signoff`
has not run straight through from a clean checkout: its one attempt on the current flow (signoff-6) stopped in the
route stage.

Release 1.0 has not been made: the ECO revision has no routed database of this RTL, so neither `make signoff` from a
clean checkout nor `signoff run --release` has run.

Function figures are from bench-5 (43037a6). Placed figures are from place-12 (9cbef51; SS with 5% derates and 32 ps
setup uncertainty, wires estimated from placement, ideal clock). Routed figures are from route-5 and signoff-5
(9cbef51, parasitics extracted from the routes).

| target | limit | result | run (commit) | state |
|---|---|---|---|---|
| bench, twelve runs on the RTL | all pass | 12 of 12 | bench-5 (43037a6) | closed |
| `results_per_cycle` (workload, pairing on) | at least 2.0 | 2.0000 | bench-5 (43037a6) | closed |
| `groups_per_cycle` | at least 2.0 | 2.0000 | bench-5 (43037a6) | closed |
| `result_to_issue_max` | at most 8 cycles | 6 | bench-5 (43037a6) | closed |
| result to group after every thread of a nested region exits | at most 8 cycles | 6 at one to three levels; 15 for a collapse past the three level copies | bench-5 (43037a6) | open |
| line and branch coverage | 90% | 99.3% and 99.6% | bench-5 (43037a6) | closed |
| mutants, all modules | 85% | 93.3% (28 of 30; the two left shown unreachable) | bench-5 (43037a6) | closed |
| mutants, control logic | 70% | 95% (19 of 20) | bench-5 (43037a6) | closed |
| four-state run, no unknown control output after reset | none | none | xcheck (9cbef51) | closed |
| cells | about 50,000 as estimated; the planned size, within 10% | 119,743 logic cells routed against the planned 119,968 (-0.2%) | route-5, size-3 (9cbef51, cb5a2b3) | closed |
| placed setup WNS at SS | -53 ps or better | -110.1 ps | place-12 (9cbef51) | open |
| starting utilization | 50% | 68.8% after placement; the outline was fixed by the frozen RTL at 50% | place-12 (9cbef51) | open |
| keep-out, pin sides and order, macro orientation and straps, routing layers, scan chains, scan-enable depth | the plan's | 31 of 31 items pass (four buffers in series on `scan_en`, limit six) | floorplan check on place-12's global placement (9cbef51) | closed at placement |
| scan shift through every chain | every chain | 9 of 9 chains, 20,179 flip-flops, at global placement | scan-shift (9cbef51) | closed at placement |
| early sign-off on the placed design | pass | lock, placement, exceptions, constrained and sdc pass | early (9cbef51) | closed |
| setup WNS at SS after the clock tree | 0 | -215.2 ps (no setup repair after placement) | cts-8 (9cbef51) | open |
| global-routing overflow | 0 | 0 | route-5 (9cbef51) | closed |
| detailed-routing markers | 0 | 0 | route-5 (9cbef51) | closed |
| setup WNS at SS, extracted | 0 | -320.4 ps | route-5 (9cbef51) | open |
| hold WNS, one corner a session, extracted | 0, with a stated 6 ps margin left in the block | +6.12 ps at FF, +22.40 ps at SS | route-5 (9cbef51) | closed |
| utilization after routing | 70% at most | 66.5% (cells and taps over core less macros) | route-5 (9cbef51) | closed |
| SLVT share after routing | 35% at most | 1.4% (2,010 of 144,323 cells) | route-5 (9cbef51) | closed |
| `clk` insertion and skew at SS, extracted | 450 ps, 100 ps | 385.5 ps, 94.4 ps | route-5 (9cbef51) | closed |
| `ring_clk` insertion and skew at SS, extracted | 1000 ps, 200 ps | 58.9 ps, 3.8 ps | route-5 (9cbef51) | closed |
| keep-out free of cells and M1 to M4 shapes, pins on their sides and in order | the plan's | pass | route-5 (9cbef51) | closed |
| setup WNS at SS, sign-off | 0 | -320.3 ps (func; +25.2 ps at TT, +206.9 ps at FF; shift passes) | signoff-5 (9cbef51) | open |
| hold WNS, sign-off, every corner and mode | 0 | +6.1 ps at FF, +22.4 ps at SS, +13.5 ps at TT | signoff-5 (9cbef51) | closed |
| slew, capacitance, fanout | Liberty limits | no pin over | signoff-5 (9cbef51) | closed |
| clock-pin slew at TT | 60 ps | 77.6 ps at one pin of 20,179 | signoff-5 (9cbef51) | open |
| static IR drop | 3% per rail | 2.48% (15.6 mV) | signoff-5 (9cbef51) | closed |
| power on the workload at SS | none | 102.9 mW (macros at their stated figures, an estimate) | signoff-5 (9cbef51) | figure |
| equivalence, netlist against RTL, crossings | pass | pass | signoff-5 (9cbef51) | closed |
| gate-level bench on the synthesized and the routed netlist | pass | pass | signoff-5 (9cbef51) | closed |
| LVS | no short or open | pass | signoff-5 (9cbef51) | closed |
| sign-off's check of the routing | no marker | no marker | signoff-5 (9cbef51) | closed |
| DRC beyond a stock block's | none | pass | signoff-5 (9cbef51) | closed |
| hand-off views read back (LEF pins, netlist ports, GDS labels, Liberty port timing at SS, TT and FF in both modes) | the check's tolerances | base: 29 of 29 items pass; ECO: not written | views-4 (9cbef51) | open for the ECO |
| ECO: pins on the east edge, new budgets, 4% of cells, clock network unchanged, sign-off | SIGNOFF PASS | not routed | eco-1 (3b15d10) | open |
| sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack (setup at SS), clocks (one pin's slew), gatesim (a pending row now removed) and record fail | signoff-5 (9cbef51) | open |

The open items with their figures are also in `signoff/pending`. The unit is built with 24 warps, the lowest value
of the architects' range. Its planned size is the logic-cell count of the flow's flat synthesis, and `make size` gives
its breakdown by unit, which the specification lists under Sizes and margins with the reasons it exceeds the
requirement's estimate.

The block is flat, so its flat timing is its own timing.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, checks that the test images match their programs, runs
`signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage`, the four-state Icarus run (and shows it
failing without a reset), the flow through global placement, the floorplan check on the placed database (and shows it
failing on a database with planted faults), the scan shift simulation through every chain (and shows it failing on a
broken chain), and `signoff run --early` on the placed database. `make test` runs these parts four at a time. A run of `.ci/run` on a checkout of 3f03242 with an empty build folder and an empty HOME passed in 16.3 minutes, beside a clock-tree and a global-routing stage.

`make signoff` rebuilds every result from the sources to GDS, runs the project's own target check, the swap stage's
guard test (it must stop on a resized and on a moved cell) and the scan shift simulation on the routed database, the
whole `signoff run signoff/rcu.toml`, then the ECO with its check and sign-off, and the hand-off views of both
revisions. It runs outside CI. For the build of 9cbef51 on this machine (runs place-12, cts-8, route-5 and signoff-5),
synthesis to placement took 25 minutes, the clock tree 7 (with no setup repair), global routing 9, detailed routing 88
(twelve threads, 47.6 GB peak), the swap stage 6, the route stage 76 on eight threads with the stream, and sign-off 34.
The route stage's first attempt on twelve threads was killed for want of memory, so the machine's 49.5 GB leave no room
for a second run beside routing. The routing stages now load jemalloc (Debian's libjemalloc2, which `.ci/run` installs),
with which detailed routing peaked at 41.6 GB (route-6).

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, jemalloc (libjemalloc2, for the routing stages), Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow). `build/` holds every generated file and is
not committed.

| target | what it does |
|---|---|
| `make test` | everything above |
| `make signoff` | the flow to GDS, the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make -f flow/Makefile synth` / `floorplan` / `grid` / `global_place` / `place` / `cts` / `global_route` / `detail_route` / `swap` / `route` / `gds` | flow stages, each restarting from the last database whose inputs did not change; `swap` repairs setup by threshold-voltage swaps on the extracted parasitics, `route` mends hold on the routed design one corner a session and routes the changed nets again |
| `make size` | cells, flip-flops and inverters of every unit, from a synthesis that keeps the hierarchy |
| `make target-check` | utilization, SLVT share, clock insertion and skew, keep-out, pins and cell count on the routed design, after the same check has failed on planted faults |
| `python3 model/generate.py` | regenerates the test images in tb/vectors from tests/cases |
| `tb/xcheck/run.sh` | the four-state run |
| `make picture` | redraws doc/layout.png from the routed database |
| `make placement-picture` | redraws doc/placement.png, the placed design with its macros, keep-out and pins |
| `make eco` | the I/O-budget and bus-move ECO on the routed base database, with its own check (eco/Makefile) |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in build/views, each set read back by its own check, which must also fail on a faulty set |
| `make pin-map` | regenerates the integration notes' pin map (doc/pin_map.inc) from the routed databases |
