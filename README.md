# Haderslev-RCU

Haderslev-RCU is the SIMT reconvergence and thread-compaction unit of one streaming multiprocessor. It takes resolved
control-flow results from the two warp schedulers and returns issue groups: a PC and a 32-lane map of the threads that
run from it, with two warps of equal PC packed into one group where their threads fit. It keeps every warp's split
stack and reconvergence stack (top entries in flip-flops, the rest in 16 SRAM macros), eight barrier masks per warp and
the wait and exit masks. The block is built flat in ASAP7 for 937.5 MHz at the SS corner.

![routed layout](doc/layout.png)

The picture is the routed base of run route-4 (frozen RTL). [doc/placement.png](doc/placement.png) shows its
placement with the macros, the keep-out (green) and the pins of each edge (`cr` north, `ig` south, the rest west).

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the verification plan is in
[doc/verification.rst](doc/verification.rst), and the integration notes for placing the block in the streaming
multiprocessor are in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The block is not signed off. Two states of the RTL stand in this repository, and the figures below say which one
each comes from.

The frozen RTL (3b15d10, 24 warps) is the one built to GDS. It went through the current flow from an empty build
folder (runs place-7, cts-4 and route-4, [runs/route-4.rst](runs/route-4.rst)), every stage on files identical to
those of commit 85e3ed9, and `signoff run` judged that build (run signoff-4). The scan-enable tree is now built by
plan (four buffers in series where placement strung 63), each SRAM clock pin has a buffer of its own fed near the
mean arrival of its flip-flops, the core chains are ordered leaf by leaf through the built tree, and the route stage
mends hold on the routed design one corner a session, as sign-off times it, with delay cells and the changed nets
routed again. Hold repair after the tree left 1,576 delay cells, where cts-1 left 6,582, and detailed routing took 82
minutes on twelve threads (121 in route-3). Sign-off (run signoff-4,
[runs/signoff-4.rst](runs/signoff-4.rst)) passes every timing item (setup +32.9 ps at SS, hold +6.1 ps at the worst
corner), DRC, LVS, static drop (1.63%) and the other layout checks. It fails on one routing marker, an M4 end-of-line
keep-out at the pins of half 1's wait and exit file that detailed routing left, and on the two hold rows of the
pending list that nothing fails under any more, now removed. The frozen RTL misses the bench goals and fails the
runs same_warp and worst_latency, so coverage and mutants could not run on it.

The RTL on main is the changed architecture that the three bench goals asked for (the specification's RTL freeze
lists the changes, and its third design review the findings and their fixes). It passes every bench run, meets the
three goals and both mutant bars (run bench-4, [runs/bench-2.rst](runs/bench-2.rst)), but has only been placed (run
place-8, [runs/place-8.rst](runs/place-8.rst)): setup misses by 382.8 ps at SS on C1's read and rewrite of the head,
utilization is 69.8% after placement against 70% after routing, and the clock-tree stage stops with a segmentation
fault in the resizer. Its pipelining and area are the next work, and it has no routed figure.

The congestion changes of run congestion-1 (a free site beside pin-dense gates, M2 adjustment 0.55,
[runs/congestion-1.rst](runs/congestion-1.rst)) are in the flow on main and were judged at global routing only;
route-4 was built before them. The I/O-budget and bus-move ECO (eco/, `make eco`, sign-off configuration rcu-eco) was
tried on the route-4 database (run eco-1, [runs/eco-1.rst](runs/eco-1.rst)) but has no routed database yet, so its
check, views and sign-off have not run. `make views` wrote the base's hand-off views from route-4 and read them back
(run views-3): every item passes at SS, TT and FF in both modes. `make signoff` has not yet run straight through from
a clean checkout.

Function figures come from bench-4 (changed RTL) and signoff-4 (frozen RTL). Physical figures come from route-4 and
signoff-4 (frozen RTL, SS with 5% derates and 32 ps setup uncertainty, parasitics extracted from the routes) and
place-8 (changed RTL, wires estimated from placement).

| target | limit | frozen RTL | changed RTL | runs | state |
|---|---|---|---|---|---|
| bench, twelve runs on the RTL | all pass | 10 of 12 (same_warp and worst_latency fail) | 12 of 12 | signoff-4, bench-4 | closed on main |
| `results_per_cycle` (workload, pairing on) | at least 2.0 | 1.5138 | 2.0000 | signoff-4, bench-4 | closed on main |
| `groups_per_cycle` | at least 2.0 | 1.3934 | 2.0000 | signoff-4, bench-4 | closed on main |
| `result_to_issue_max` | at most 8 cycles | 22 | 6 | signoff-4, bench-4 | closed on main |
| result to group after every thread of a nested region exits | at most 8 cycles | 15, 23, 31 at one to three levels | 6 at one to three levels; 15 for a collapse past the three level copies | signoff-4, bench-4 | open |
| line and branch coverage | 90% | not run (needs every run to pass) | 99.7% and 99.7% | signoff-4, bench-4 | closed on main |
| mutants, all modules | 85% | not run | 93.3% (28 of 30) | bench-4 | closed on main |
| mutants, control logic | 70% | not run | 90% (18 of 20) | bench-4 | closed on main |
| four-state run, no unknown control output after reset | none | none | none | 3b15d10, bench-1 | closed |
| cells | about 50,000 as estimated; the planned size, within 10% | 92,230 logic cells, planned 97,358 (-5.3%) | 122,956 logic cells placed, planned 132,431 | route-4, place-8 | closed (frozen), open (changed) |
| placed setup WNS at SS | -53 ps or better | +20.3 ps | -382.8 ps | place-7, place-8 | open on main |
| starting utilization | 50% | 53.2% after placement | 69.8% after placement | place-7, place-8 | open on main |
| keep-out, pin sides and order, macro orientation and straps, routing layers, scan chains, scan-enable depth | the plan's | pass (four buffers in series, limit six) | pass at global placement | floorplan check on place-7 and place-8 | closed |
| scan shift through every chain of the routed netlist | every chain | 9 of 9 chains, 14,629 flip-flops | not routed | route-4 | closed (frozen) |
| utilization after routing | 70% at most | 47.5% (cells and taps over core less macros) | not routed | route-4 | closed (frozen) |
| SLVT share after routing | 35% at most | 0.1% (123 of 104,090 cells) | not routed | route-4 | closed (frozen) |
| `clk` insertion and skew at SS, extracted | 450 ps, 100 ps | 353.7 ps, 81.7 ps | not routed | route-4 | closed (frozen) |
| `ring_clk` insertion and skew at SS, extracted | 1000 ps, 200 ps | 64.9 ps, 3.4 ps | not routed | route-4 | closed (frozen) |
| keep-out free of cells and M1 to M4 shapes, pins on their sides and in order | the plan's | pass | not routed | route-4 | closed (frozen) |
| global-routing overflow | 0 | 0 | not routed | route-4 | closed (frozen) |
| detailed-routing violations | 0 | 1 (M4 end-of-line keep-out at the pins of half 1's wait and exit file) | not routed | route-4 | open |
| setup WNS at SS, extracted | 0 | +32.9 ps | not routed | route-4, signoff-4 | closed (frozen) |
| hold WNS, every corner, one corner a session | 0, with a stated 6 ps margin left in the block | +6.1 ps at FF, +19.3 ps at SS | not routed | route-4, signoff-4 | closed (frozen) |
| slew, capacitance | Liberty limits | no pin over | not routed | signoff-4 | closed (frozen) |
| clock-pin slew at TT | 60 ps | passes | not routed | signoff-4 | closed (frozen) |
| static IR drop | 3% per rail | 1.63% (10.3 mV) | not routed | signoff-4 | closed (frozen) |
| power on the workload at SS | none | 97.6 mW (macros at their stated figures, an estimate) | not routed | signoff-4 | figure |
| equivalence, netlist against RTL, crossings | pass | pass | not run | signoff-4 | closed (frozen) |
| LVS (trace of the GDS to the cells' pins) | no short or open | no short or open | not routed | signoff-4 | closed (frozen) |
| sign-off's check of the routing | no marker | 1 marker (the detailed router's) | not routed | signoff-4 | open |
| DRC beyond a stock block's | none | none in the 77 of 384 windows checked | not routed | signoff-4 | closed (frozen) |
| hand-off views read back (LEF pins, netlist ports, GDS labels, Liberty port timing) | the check's tolerances | pass at SS, TT and FF in both modes | not routed | views-3 | closed (base) |
| ECO: pins on the east edge, new budgets, 4% of cells, clock network unchanged, sign-off | SIGNOFF PASS | not routed | not built | eco-1 | open |
| sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing fails on one marker and slack only on two pending rows that nothing fails under, now removed; function items open as listed | not run | signoff-4 | open |

The open items with their figures are also in `signoff/pending`, for the RTL on main. The unit is built with 24
warps, the lowest value of the architects' range. Its planned size is the count of a synthesis by unit (`make
size`), which the specification breaks down under Sizes and margins, with the reasons it exceeds the requirement's
estimate.

The block is flat, so its flat timing is its own timing.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, checks that the test images match their programs, runs
`signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage`, the four-state Icarus run (and shows it
failing without a reset), the flow through global placement, the floorplan check on the placed database (and shows it
failing on a database with planted faults), the scan shift simulation through every chain (and shows it failing on a
broken chain), and `signoff run --early` on the placed database. A run of `.ci/run` from a clean checkout of b7a0078
with an empty HOME stopped after 27 minutes at the scan fault case, which c147d7f mends; the targets after it then
passed in 5 minutes, so a whole run takes about 30 minutes on a machine with other runs on four threads beside it.
It has not been timed on an idle machine since the changed RTL came in, whose global placement is longer.

`make signoff` rebuilds every result from the sources to GDS, runs the project's own target check, the swap stage's
guard test (it must stop on a resized and on a moved cell) and the scan shift simulation on the routed database, the
whole `signoff run signoff/rcu.toml`, then the ECO with its check and sign-off, and the hand-off views of both
revisions. It runs outside CI. For the frozen RTL's base on this machine (runs route-4 and signoff-4), synthesis to
the clock tree took 19 minutes, global routing 16, detailed routing 82 (twelve threads, 41.9 GB peak), the route
stage's hold cells 39 more and sign-off 31.

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7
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
