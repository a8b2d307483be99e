# top-level targets; the physical flow itself is flow/Makefile
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
JOBS ?= 8
# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: test test-parts model vectors function bench-32 bench-32-fails xcheck xcheck-fails flow-place floorplan-check early picture placement-picture clean signoff target-check scan-shift scan-shift-fails swap-guard-fails size

# everything that runs on each landing; the function runs go beside the flow, and the checks of the placed
# design beside each other
test:
	$(MAKE) -j 4 --output-sync=target test-parts

test-parts: model vectors function bench-32 bench-32-fails xcheck xcheck-fails flow-place floorplan-check scan-shift scan-shift-fails early

model:
	python3 -m unittest discover -s model

vectors:
	python3 model/generate.py --check --quiet

function:
	signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

# every bench run on the RTL built with 32 warps, the top of the range, against images generated for 32 warps
bench-32:
	tb/warps/run.sh 32

# the 32-warp bench must fail on an image with one expected group changed
bench-32-fails: bench-32
	@rm -rf build/bench-32-fails
	python3 tests/cases/bench_bad_group.py build/bench-32/tb/vectors/branches.hex build/bench-32-fails/tb/vectors/branches.hex
	@if WARPS_DIR=build/bench-32-fails WARPS_BENCH=build/bench-32/obj/bench WARPS_GENERATE=no \
		tb/warps/run.sh 32 branches > build/bench-32-fails.log 2>&1; then \
		cat build/bench-32-fails.log; echo "bench-32-fails: the bench passed a changed group"; exit 1; \
	elif ! grep -q "^test=branches .* FAIL .*expected pc" build/bench-32-fails.log; then \
		cat build/bench-32-fails.log; echo "bench-32-fails: the bench failed for another reason"; exit 1; \
	else grep "^test=branches" build/bench-32-fails.log; echo "bench-32-fails: the bench failed on a changed group, as it must"; fi

xcheck:
	tb/xcheck/run.sh

# the four-state run must fail when the reset is left out
xcheck-fails:
	@if XCHECK_DIR=build/xcheck-fails tb/xcheck/run.sh -DXCHECK_WITHOUT_RESET > build/xcheck-fails.log 2>&1; then \
		echo "xcheck-fails: the four-state run passed without a reset"; exit 1; \
	else echo "xcheck-fails: the four-state run failed without a reset, as it must"; fi

flow-place:
	$(MAKE) -f flow/Makefile global_place

floorplan-check: export FAULT_BASE = build/flow/global_place.odb
floorplan-check: flow-place
	$(MAKE) -f flow/Makefile check CHECKED=global_place
	openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > build/flow/faults.log 2>&1 \
		|| { tail -5 build/flow/faults.log; exit 1; }
	@if openroad -python -no_init -no_splash -exit checks/floorplan_check.py build/flow/faults.odb > build/flow/faults_check.log 2>&1; then \
		echo "floorplan-check: the check passed a design with planted faults"; exit 1; \
	else grep -E "^FAIL|failed" build/flow/faults_check.log; echo "floorplan-check: the check failed on the planted faults, as it must"; fi

early: flow-place
	signoff run signoff/rcu.toml --early build/flow/global_place.odb -j $(JOBS) --out build/signoff/early

clean:
	rm -rf build/*

# cells, flip-flops and inverters of every unit, from a synthesis that keeps the hierarchy
size:
	$(MAKE) -f flow/Makefile size

# the README's picture: the routed design, drawn by the flow and reduced to a small palette image
picture: IMAGE_STAGE ?= route
picture:
	$(MAKE) -f flow/Makefile image IMAGE_STAGE=$(IMAGE_STAGE)
	convert build/flow/$(IMAGE_STAGE).png -resize 900x -colors 32 PNG8:doc/layout.png

# Every result from the sources to GDS, then the whole sign-off and the project's own checks on the routed design.
# Each step runs even when an earlier check fails, and the target fails if any did.
signoff:
	$(MAKE) -f flow/Makefile place cts global_route detail_route route gds
	@status=0; \
	$(MAKE) target-check || status=1; \
	$(MAKE) swap-guard-fails || status=1; \
	SCAN_SHIFT_DIR=build/scan_shift/route checks/scan_shift/run.sh build/flow/route.odb || status=1; \
	signoff run signoff/rcu.toml -j $(JOBS) --out build/signoff/rcu $(SIGNOFF_ARGS) > build/signoff.log 2>&1 || status=1; \
	tail -3 build/signoff.log; \
	$(MAKE) -f eco/Makefile all signoff > build/eco-signoff.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|eco check|hold:)" build/eco-signoff.log; tail -1 build/eco-signoff.log; \
	$(MAKE) views || status=1; \
	exit $$status

# the I/O-budget and bus-move ECO on the routed base database (BASE_DB), with its own check; eco/Makefile
.PHONY: eco
eco:
	$(MAKE) -f eco/Makefile

# Hand-off views of each revision from the databases as they stand in build/flow and build/eco, each set read back
# by its own check, which must also fail on a copy of the base set with a LEF pin removed and a Liberty arc moved.
.PHONY: views views-base views-eco pin-map
PYTHON_EXE ?= python3
VIEWS_base := build/flow/route.odb build/flow/route_rc.spef build/flow/route.gds constraints/rcu_func.sdc constraints/rcu_shift.sdc
VIEWS_eco := build/eco/route.odb build/eco/route_rc.spef build/eco/route.gds eco/constraints/rcu_func.sdc eco/constraints/rcu_shift.sdc
views:
	@status=0; \
	$(MAKE) views-base || status=1; \
	$(PYTHON_EXE) tests/cases/views_faults.py build/views/base build/views/faults || status=1; \
	$(MAKE) views-eco || status=1; \
	exit $$status

views-base views-eco: views-%:
	@mkdir -p build/views
	views/write.sh build/views/$* $(VIEWS_$*) > build/views/$*.log 2>&1 || { tail -5 build/views/$*.log; exit 1; }
	$(PYTHON_EXE) checks/views_check.py build/views/$*

# the integration notes' pin map, from the routed base and the ECO database once it exists
PIN_MAP_SOURCE ?= the routed databases of both revisions
pin-map:
	openroad -python -no_init -no_splash -exit views/pin_map.py build/flow/route.odb \
		$(if $(wildcard build/eco/route.odb),--eco build/eco/route.odb) --out doc/pin_map.inc --source "$(PIN_MAP_SOURCE)"

# the placed design with its macros, keep-out and pins (cr north in red, ig south in blue, the rest west in orange)
placement-picture:
	$(MAKE) -f flow/Makefile place
	FLOW_BUILD=build/flow xvfb-run -a openroad -no_init -no_splash -gui flow/placement_image.tcl > build/flow/placement_image.log 2>&1
	convert build/flow/placement.png -bordercolor white -border 24 -draw "$$(cat build/flow/placement_pins.mvg)" \
		-resize 900x -colors 32 PNG8:doc/placement.png

# targets that sign-off does not measure, on the routed design; every item must first fail on planted faults
target-check:
	$(MAKE) -f flow/Makefile route cts
	@mkdir -p build/targets
	FAULT_BASE=build/flow/cts.odb openroad -no_init -no_splash -threads 4 -exit tests/cases/target_faults.tcl > build/targets/faults.log 2>&1 \
		|| { tail -5 build/targets/faults.log; exit 1; }
	-openroad -python -no_init -no_splash -exit checks/target_check.py build/targets/faults.odb > build/targets/faults_check.log 2>&1
	@if [ $$(grep -cE '^FAIL  (utilisation|slvt_share|clock_tree|keepout|pins|cell_count):' build/targets/faults_check.log) -ne 6 ]; then \
		grep -E '^(PASS|FAIL)' build/targets/faults_check.log; echo "target-check: an item passed with its fault planted"; exit 1; \
	else echo "target-check: every item failed on the planted faults, as it must"; fi
	openroad -python -no_init -no_splash -exit checks/target_check.py build/flow/route.odb

# a pattern through every chain of the stitched netlist
scan-shift: flow-place
	checks/scan_shift/run.sh build/flow/global_place.odb

# the shift check must fail on a chain with a flop left out and a flop that does not shift
scan-shift-fails: export SCAN_FAULT_BASE = build/flow/global_place.odb
scan-shift-fails: export SCAN_FAULT_DB = build/scan_shift/broken_chain.odb
scan-shift-fails: flow-place
	mkdir -p build/scan_shift
	openroad -no_init -no_splash -threads 4 -exit tests/cases/scan_broken_chain.tcl > build/scan_shift/broken_chain.log 2>&1 \
		|| { tail -5 build/scan_shift/broken_chain.log; exit 1; }
	@if SCAN_SHIFT_DIR=build/scan_shift/fault checks/scan_shift/run.sh build/scan_shift/broken_chain.odb > build/scan_shift/fault.log 2>&1; then \
		echo "scan-shift-fails: the check passed a broken chain"; exit 1; \
	else grep -E "^trace: error|^chain .* mismatches [1-9]|^SCAN SHIFT" build/scan_shift/fault.log; echo "scan-shift-fails: the check failed on a broken chain, as it must"; fi

# the swap stage's guard must pass a threshold-voltage swap and stop on a resized and on a moved cell
swap-guard-fails:
	$(MAKE) -f flow/Makefile swap
	@mkdir -p build/targets
	SWAP_FAULT_DB=build/flow/swap.odb FLOW_BUILD=build/flow openroad -no_init -no_splash -threads 2 -exit \
		tests/cases/swap_guard_fault.tcl > build/targets/swap_guard.log 2>&1 || { tail -5 build/targets/swap_guard.log; exit 1; }
	@grep "swap guard test" build/targets/swap_guard.log
