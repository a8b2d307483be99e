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

STATUS_TABLE

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, checks that the test images match their programs, runs
`signoff run signoff/rcu.toml --only lock,design,bench,mutants`, the four-state Icarus run (and shows it failing
without a reset), the flow through global placement, the floorplan check on the placed database (and shows it failing
on a database with planted faults), and `signoff run --early` on the placed database.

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
