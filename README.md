# Haderslev-RCU

Haderslev-RCU is the SIMT reconvergence and thread-compaction unit of one streaming multiprocessor. It takes resolved
control-flow results from the two warp schedulers and returns issue groups: a PC and a 32-lane map of the threads that
run from it, with two warps of equal PC packed into one group where their threads fit. It keeps every warp's split
stack and reconvergence stack (top entries in flip-flops, the rest in 16 SRAM macros), eight barrier masks per warp and
the wait and exit masks. The block is built flat in ASAP7 for 937.5 MHz at the SS corner.

![placed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering rules are in
[doc/interface.rst](doc/interface.rst), the review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the verification plan is in
[doc/verification.rst](doc/verification.rst). Run records are in [runs/](runs/).

## Status

The block is not signed off. The RTL is frozen as of commit 3b15d10, and the plan states the outline that follows from
it (core 229.77 x 153.36 um, die 231.93 x 155.52 um, 36,070 um2). One `make signoff` from a clean checkout of the
frozen RTL (runs place-5, cts-2 and route-2) has built the design to a routed database and a GDS, and ran the
project's own checks and the whole `signoff run`. The checkout was 3b15d10 up to the clock tree; it was brought to
3e7e80f (SLVT fill, three routing passes) when global routing first failed and was restarted, and to 48b45d2 (longer
sign-off time-outs) before sign-off began. Detailed routing stops after three passes and
leaves 17,591 router markers, so routing, DRC and LVS are open, and no repair runs after detailed routing yet, so setup
and slew miss once parasitics are extracted. The static drop of about 20%, worst at the two-port macros, is the other
large miss. Run signoff-1 ([runs/signoff-1.rst](runs/signoff-1.rst)) has the check-by-check result.

Function figures come from `signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage` on commit 3b15d10,
and the mutants on 48b45d2, whose bench has directed cases for the earlier survivors.
Placement figures come from run place-5 of `make signoff` on that commit ([runs/runs.rst](runs/runs.rst)), at SS with
5% derates and 32 ps uncertainty, scan flip-flops and clock gates in, wires estimated from placement and an ideal
clock. The routed figures come from run route-2 of the same `make signoff`: the target check
(`checks/target_check.py`) with parasitics extracted from the routes, and the scan shift simulation.

| target | limit | measured | run | state |
|---|---|---|---|---|
| bench, twelve runs on the RTL | all pass | 12 of 12 pass | 3b15d10 | closed |
| `results_per_cycle` (workload, pairing on) | at least 2.0 | 1.8855 | 3b15d10 | open |
| `groups_per_cycle` | at least 2.0 | 1.9961 | 3b15d10 | open |
| `result_to_issue_max` | at most 8 cycles | 19 | 3b15d10 | open |
| result to group after every thread of a nested region exits | at most 8 cycles | 14 | 3b15d10 | open |
| line and branch coverage | 90% | passes | 3b15d10 | closed |
| mutants, all modules | 85% | 96.7% (29 of 30) | 48b45d2 | closed |
| mutants, control logic | 70% | 100% (20 of 20) | 48b45d2 | closed |
| four-state run, no unknown control output after reset | none | none | 3b15d10 | closed |
| cells at first synthesis | about 50,000 | 88,821 logic cells at 24 warps | place-5 | open |
| placed setup WNS at SS | -53 ps or better | -26.6 ps (TNS -1.90 ns) | place-5 | closed |
| SLVT share | 35% at most | 1.1% (1,038 cells) after placement | place-5 | closed at placement |
| starting utilization | 50% | 52.5% after placement repair | place-5 | closed |
| keep-out, pin sides and order, macro orientation, routing layers, scan chains | the plan's | pass | floorplan and target checks | closed at placement |
| scan shift through every chain of the routed netlist | every chain | 9 of 9 chains, 14,629 flip-flops | route-2 | closed |
| utilization after routing | 70% at most | 48.4% (cells and taps over core less macros) | route-2 | closed |
| SLVT share after routing | 35% at most | 1.3% (1,330 of 105,790 cells) | route-2 | closed |
| `clk` insertion and skew at SS, extracted | 450 ps, 100 ps | 356.6 ps, 79.3 ps | route-2 | closed |
| `ring_clk` insertion and skew at SS, extracted | 1000 ps, 200 ps | 58.6 ps, 3.2 ps | route-2 | closed |
| keep-out free of cells and M1 to M4 shapes, pins on their sides and in order | the plan's | pass | route-2 | closed |
| global-routing overflow | 0 | 0 | route-2 | closed |
| detailed-routing violations | 0 | 17,591 after three passes | route-2 | open |
| sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass, routing, IR drop, DRC, LVS, slack, clocks, electrical and record fail, goals open | signoff-1 | open |
| setup WNS at SS, extracted | 0 | -94.8 ps (907 endpoints, TNS -24.0 ns) | signoff-1 | open |
| hold WNS, every corner | 0 | +5.3 ps | signoff-1 | closed |
| equivalence, netlist against RTL, crossings, gate-level bench | pass | pass | signoff-1 | closed |
| power on the workload at SS | none | 99.9 mW (macros at their stated figures, an estimate) | signoff-1 | figure |
| static IR drop | 3% per rail | 20.6% VDD, 19.8% VSS | signoff-1 | open |
| slew | Liberty and SDC limits | 1,583 pins over at SS, worst 610 ps against 320 ps | signoff-1 | open |
| DRC beyond a stock block's | none | 507 markers in 9 rules, in 77 of 384 windows | signoff-1 | open |
| LVS | no short or open | 950 shorts | signoff-1 | open |

The open items with their figures are also in `signoff/pending`. The requirement plans about 50,000 cells, while the
locked limits give 100,000 as the planned size. The unit is built with 24 warps, the value in the architects' range
that comes nearest the requirement, and the difference is listed as open.

The block is flat, so its flat timing is its own timing.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, checks that the test images match their programs, runs
`signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage`, the four-state Icarus run (and shows it
failing without a reset), the flow through global placement, the floorplan check on the placed database (and shows it
failing on a database with planted faults), the scan shift simulation through every chain (and shows it failing on a
broken chain), and `signoff run --early` on the placed database. A run of `.ci/run` from a clean checkout of 0f1443a
with an empty HOME took 20 minutes, while a routing run shared the machine.

`make signoff` rebuilds every result from the sources to GDS, runs the project's own target check and the scan shift
simulation on the routed database, and then the whole `signoff run signoff/rcu.toml`. It takes hours and runs outside
CI.

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow). `build/` holds every generated file and is
not committed.

| target | what it does |
|---|---|
| `make test` | everything above |
| `make signoff` | the flow to GDS, the own checks and the whole sign-off |
| `make -f flow/Makefile synth` / `floorplan` / `grid` / `global_place` / `place` / `cts` / `global_route` / `route` / `gds` | flow stages, each restarting from the last database whose inputs did not change |
| `make target-check` | utilization, SLVT share, clock insertion and skew, keep-out, pins and cell count on the routed design, after the same check has failed on planted faults |
| `python3 model/generate.py` | regenerates the test images in tb/vectors from tests/cases |
| `tb/xcheck/run.sh` | the four-state run |
| `make picture` | redraws doc/layout.png from the placed database |
