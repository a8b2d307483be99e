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

The block is not signed off. This is the trial netlist: specification, reference model, full-size RTL, testbench,
constraints and the flow through placement. Routing, GDS and the full sign-off run have not been made yet.

The figures below come from commit f69bc75, whose RTL is that of 42cf52b: the bench, coverage and mutants from
`signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage`, and the physical figures from the flow run
place-3 ([runs/runs.rst](runs/runs.rst)). Timing is at SS with 5% derates and 32 ps uncertainty, scan flip-flops and
clock gates in, wires estimated from placement and an ideal clock.

| target | limit | measured | state |
|---|---|---|---|
| bench, twelve runs on the RTL | all pass | 12 of 12 pass | closed |
| `results_per_cycle` (workload, pairing on) | at least 2.0 | 1.8855 | open |
| `groups_per_cycle` | at least 2.0 | 1.9961 | open |
| `result_to_issue_max` | at most 8 cycles | 19 | open |
| result to group after every thread of a nested region exits | at most 8 cycles | 14 | open |
| line and branch coverage | 90% | passes | closed |
| mutants, all modules | 85% | 86.7% (26 of 30) | closed |
| mutants, control logic | 70% | 95% (19 of 20) | closed |
| four-state run, no unknown control output after reset | none | none | closed |
| cells at first synthesis | about 50,000 | 89,712 at 24 warps (103,204 at 32) | open |
| placed setup WNS at SS | -53 ps or better | -59.8 ps (TNS -39.7 ns) | open |
| placed hold WNS at FF | 0 | -13.4 ps, before hold repair | open |
| starting utilization | 50% | 50.4% at global placement, 52.6% after repair | closed |
| keep-out, pin sides, macro orientation, routing layers, scan chains | the plan's | 30 of 30 checks pass | closed |
| `signoff run --early` on the placed database | no failure | lock, placement, sdc, constrained and exceptions pass | closed |
| clock tree, routing, GDS, static IR drop, SLVT share, whole sign-off | requirements | not run | open |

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
failing on a database with planted faults), and `signoff run --early` on the placed database. A run from a clean
checkout took 16 minutes on 8 threads.

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow). `build/` holds every generated file and is
not committed.

| target | what it does |
|---|---|
| `make test` | everything above |
| `make -f flow/Makefile synth` / `floorplan` / `grid` / `global_place` / `place` | flow stages, each restarting from the last database whose inputs did not change |
| `python3 model/generate.py` | regenerates the test images in tb/vectors from tests/cases |
| `tb/xcheck/run.sh` | the four-state run |
| `make picture` | redraws doc/layout.png from the placed database |
