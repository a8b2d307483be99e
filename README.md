# Haderslev-RCU

Haderslev-RCU is the SIMT reconvergence and thread-compaction unit of one streaming multiprocessor. It takes resolved
control-flow results from the two warp schedulers and returns issue groups: a PC and a 32-lane map of the threads that
run from it, with two warps of equal PC packed into one group where their threads fit. It keeps every warp's split
stack and reconvergence stack (top entries in flip-flops, the rest in 16 SRAM macros), eight barrier masks per warp and
the wait and exit masks. The block is built flat in ASAP7 for 937.5 MHz at the SS corner.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the verification plan is in
[doc/verification.rst](doc/verification.rst), and the integration notes for placing the block in the streaming
multiprocessor are in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The block is not signed off. The RTL is frozen as of commit 3b15d10, and the plan states the outline that follows from
it (core 229.77 x 153.36 um, die 231.93 x 155.52 um, 36,070 um2). The flow was reworked after the first routed
design (run route-2 and sign-off run signoff-1, [runs/diagnosis-1.rst](runs/diagnosis-1.rst)): AO221 and AO32 are
left out of synthesis, each macro has its own supply straps with M8 straps every 5.4 um, placement is routability- and
timing-driven, global routing repairs with margins, detailed routing runs eight passes, and a route stage repairs
setup on the extracted parasitics. The frozen RTL then went through the flow in the working checkout, stage by
stage (runs place-6, cts-3 and route-3), and `make signoff SIGNOFF_ARGS=--record` ran on that build (runs signoff-2
at 513e265 and signoff-3 at 6f814ab, [runs/signoff-3.rst](runs/signoff-3.rst)). In signoff-2 the route stage had
saved the database after extracting parasitics in the same session, which dropped the router's patch shapes, and
sign-off found tens of thousands of routing and DRC markers; the stage now extracts in a session of its own. In
signoff-3, detailed routing, sign-off's routing check, DRC and LVS find no marker, short or open, and static drop,
slew, clock slew and setup (+32.9 ps at SS) pass. What is still open is listed in `signoff/pending`: hold at SS on
one scan input port path (-1.5 ps) and the project's own rows (the 63-buffer chain on `scan_en`). `make signoff` has
not yet run straight through from a clean checkout with this flow; the last clean-checkout run (signoff-1) was of the
earlier flow.

The freeze was then lifted for the changes that the bench's three goals and its runs same_warp and worst_latency
asked for (the specification's RTL freeze lists them). The changed RTL passes every bench run and meets the three
goals (run bench-1, [runs/bench-1.rst](runs/bench-1.rst)), and has been synthesized (run size-2,
[runs/size-2.rst](runs/size-2.rst)) but not placed, so the physical figures below are still those of the frozen RTL.
The bench's later cases meet both mutant bars (run bench-4, [runs/bench-2.rst](runs/bench-2.rst)). A collapse of
more than four levels misses the eight cycles: run worst_latency measures 15 for it.

Function figures come from bench-4 (the bench, coverage and mutant runs of `signoff run` on the changed RTL) and
bench-1 (the four-state run). Placement figures come from run place-6 ([runs/runs.rst](runs/runs.rst)), at SS with
5% derates and 32 ps uncertainty, scan flip-flops and clock gates in, wires estimated from placement and an ideal
clock. The routed figures come from route-3: the target check (`checks/target_check.py`) and the flow's reports with
parasitics extracted from the routes, and the scan shift simulation; and from signoff-2.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, twelve runs on the RTL | all pass | 12 of 12 pass | bench-4 | closed |
| `results_per_cycle` (workload, pairing on) | at least 2.0 | 2.0000 | bench-4 | closed |
| `groups_per_cycle` | at least 2.0 | 2.0000 | bench-4 | closed |
| `result_to_issue_max` | at most 8 cycles | 6 | bench-4 | closed |
| result to group after every thread of a nested region exits | at most 8 cycles | 6 at one to three levels (runs exits, worst_latency); 15 for a collapse past the three level copies (worst_latency) | bench-4 | open |
| line and branch coverage | 90% | 99.7% and 99.7% | bench-4 | closed |
| mutants, all modules | 85% | 93.3% (28 of 30) | bench-4 | closed |
| mutants, control logic | 70% | 90% (18 of 20) | bench-4 | closed |
| four-state run, no unknown control output after reset | none | none | bench-1 | closed |
| cells | about 50,000 as estimated; planned 132,838 at 24 warps (132,431 logic cells), within 10% | 122,986 at flat synthesis, not yet placed | size-2 | open |
| placed setup WNS at SS | -53 ps or better | +20.3 ps | place-6 | closed |
| starting utilization | 50% | 53.2% after placement | place-6 | closed |
| keep-out, pin sides and order, macro orientation and straps, routing layers, scan chains | the plan's | pass | floorplan check on place-6 | closed |
| scan shift through every chain of the routed netlist | every chain | 9 of 9 chains, 14,629 flip-flops | route-3 | closed |
| utilization after routing | 70% at most | 49.0% (cells and taps over core less macros) | route-3 | closed |
| SLVT share after routing | 35% at most | 0.1% (101 of 109,448 cells) | route-3 | closed |
| `clk` insertion and skew at SS, extracted | 450 ps, 100 ps | 340.0 ps, 67.7 ps | route-3 | closed |
| `ring_clk` insertion and skew at SS, extracted | 1000 ps, 200 ps | 64.1 ps, 3.8 ps | route-3 | closed |
| keep-out free of cells and M1 to M4 shapes, pins on their sides and in order | the plan's | pass | route-3 | closed |
| global-routing overflow | 0 | 0 | route-3 | closed |
| detailed-routing violations | 0 | 0 after eight passes | route-3 | closed |
| setup WNS at SS, extracted | 0 | +32.9 ps | route-3, signoff-3 | closed |
| hold WNS, every corner | 0 | -1.5 ps at SS, one scan input path; +3.0 ps at FF | signoff-3 | open |
| slew, capacitance | Liberty limits | no pin over | signoff-3 | closed |
| clock-pin slew at TT | 60 ps | passes | signoff-3 | closed |
| static IR drop | 3% per rail | passes | signoff-3 | closed |
| power on the workload at SS | none | 99.3 mW (macros at their stated figures, an estimate) | signoff-3 | figure |
| equivalence, netlist against RTL, crossings, gate-level bench | pass | pass | signoff-3 | closed |
| LVS (trace of the GDS to the cells' pins) | no short or open | no short or open, no wire missing from the GDS | signoff-3 | closed |
| sign-off's check of the routing | no marker | no marker (41,661 in signoff-2, with the router's patch shapes lost) | signoff-3 | closed |
| DRC beyond a stock block's | none | none in the 77 of 384 windows checked (28,259 in signoff-2, with the patch shapes lost) | signoff-3 | closed |
| sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing, DRC and LVS fail only on pending rows that nothing failed under any more, now removed; slack (hold at SS) and goals open, as listed | signoff-3 | open |

The open items with their figures are also in `signoff/pending`. The unit is built with 24 warps, the lowest value
of the architects' range. Its planned size is the count of a synthesis by unit (`make size`), which the specification
breaks down under Sizes and margins, with the reasons it exceeds the requirement's estimate.

The block is flat, so its flat timing is its own timing.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, checks that the test images match their programs, runs
`signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage`, the four-state Icarus run (and shows it
failing without a reset), the flow through global placement, the floorplan check on the placed database (and shows it
failing on a database with planted faults), the scan shift simulation through every chain (and shows it failing on a
broken chain), and `signoff run --early` on the placed database. A run of `.ci/run` from a clean checkout of d90244b
with an empty HOME took 29 minutes on an idle machine; global placement is about 14 of them.

`make signoff` rebuilds every result from the sources to GDS, runs the project's own target check, the route stage's
swap-guard test (it must stop on a resized and on a moved cell) and the scan shift simulation on the routed
database, and then the whole `signoff run signoff/rcu.toml`. It runs outside CI: on this machine, with every stage
to build, about four and a half hours in all, of which detailed routing takes two (12 threads, 42 GB peak) and
sign-off 50 minutes.

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow). `build/` holds every generated file and is
not committed.

| target | what it does |
|---|---|
| `make test` | everything above |
| `make signoff` | the flow to GDS, the own checks and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make -f flow/Makefile synth` / `floorplan` / `grid` / `global_place` / `place` / `cts` / `global_route` / `detail_route` / `route` / `gds` | flow stages, each restarting from the last database whose inputs did not change; `route` is the setup repair on the extracted parasitics of the routed design |
| `make size` | cells, flip-flops and inverters of every unit, from a synthesis that keeps the hierarchy |
| `make target-check` | utilization, SLVT share, clock insertion and skew, keep-out, pins and cell count on the routed design, after the same check has failed on planted faults |
| `python3 model/generate.py` | regenerates the test images in tb/vectors from tests/cases |
| `tb/xcheck/run.sh` | the four-state run |
| `make picture` | redraws doc/layout.png from the routed database |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) in build/views, each set read back by its own check, which must also fail on a faulty set |
| `make pin-map` | regenerates the integration notes' pin map (doc/pin_map.inc) from the routed databases |
