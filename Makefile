# top-level targets; the physical flow itself is flow/Makefile
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
JOBS ?= 8

.PHONY: test model vectors function xcheck xcheck-fails flow-place floorplan-check early signoff clean

# everything that runs on each landing
test: model vectors function xcheck xcheck-fails flow-place floorplan-check early

model:
	python3 -m unittest discover -s model

vectors:
	python3 model/generate.py --check --quiet

function:
	signoff run signoff/rcu.toml --only lock,design,bench -j $(JOBS) --out build/signoff/function

xcheck:
	tb/xcheck/run.sh

# the four-state run must fail when the reset is left out
xcheck-fails:
	@if XCHECK_DIR=build/xcheck-fails tb/xcheck/run.sh -DXCHECK_WITHOUT_RESET > build/xcheck-fails.log 2>&1; then \
		echo "xcheck-fails: the four-state run passed without a reset"; exit 1; \
	else echo "xcheck-fails: the four-state run failed without a reset, as it must"; fi

flow-place:
	$(MAKE) -f flow/Makefile place

floorplan-check: flow-place
	$(MAKE) -f flow/Makefile check check-fails

early: flow-place
	signoff run signoff/rcu.toml --early build/flow/place.odb -j $(JOBS) --out build/signoff/early

clean:
	rm -rf build/*
