ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/flow
RUN := cd $(ROOT) &&

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
# the base always reads its own constraints and names its own delay cells
unexport FLOW_SDC HOLD_PREFIX
export TMPDIR := /tmp
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
# Detailed routing with the C library's allocator grew to 47 GB on twelve threads and was killed in its second pass
# (the machine has 49.5 GB); the router's memory is held in per-thread pools that it does not give back. The routing
# stages run with jemalloc (Debian's libjemalloc2), which returns freed memory.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ALLOCATOR = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC),$(error $(JEMALLOC) is missing: install libjemalloc2))
# The hold routing session runs with the C library's allocator, in at most four arenas: under jemalloc it took
# signal 11 as it started or before its first pass in six sessions in a row (the build of 7fef7dd).
HOLD_ALLOCATOR := MALLOC_ARENA_MAX=4
YOSYS := yosys

RTL_FILES := $(shell cd $(ROOT) && $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
export CLOCK_PERIOD := $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\).*/\1/p' $(ROOT)/constraints/clocks_func.sdc)
export TOP_PARAMS ?=

SDC_FILES := $(wildcard $(ROOT)/constraints/*.sdc) /opt/signoff/sdc.tcl
SETUP := $(ROOT)/flow/settings/common.tcl $(ROOT)/flow/platform.tcl $(ROOT)/flow/open.tcl
STAGE_INPUTS := $(SETUP) $(SDC_FILES)

.PHONY: all synth floorplan grid global_place place cts global_route detail_route swap route gds size check check-fails congestion congestion-map early image clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
global_place: $(BUILD)/global_place.odb $(BUILD)/global_place.rpt
place: $(BUILD)/place.odb $(BUILD)/place.rpt
cts: $(BUILD)/cts.odb $(BUILD)/cts.rpt
global_route: $(BUILD)/global_route.odb $(BUILD)/global_route.rpt
detail_route: $(BUILD)/detail_route.odb $(BUILD)/detail_route.rpt
swap: $(BUILD)/swap.odb
route: $(BUILD)/route.odb $(BUILD)/route.rpt
gds: $(BUILD)/route.gds

# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is rewritten only
# when they differ, so its date moves only then.
define stamp
	@mkdir -p $(BUILD)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } | sed 's# $(ROOT)/# #' > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define stage
	@echo "flow: $(1)"
	@$(RUN) $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(addprefix $(ROOT)/,$(RTL_FILES) design.json flow/synth.tcl flow/settings/common.tcl flow/settings/synth.tcl flow/platform.tcl),$(CLOCK_PERIOD) $(TOP_PARAMS))
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/settings/floorplan.tcl $(ROOT)/flow/scan_replace.tcl $(STAGE_INPUTS))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/grid.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< $(ROOT)/flow/grid.tcl $(ROOT)/flow/grid_pdn.tcl $(ROOT)/flow/settings/grid.tcl $(STAGE_INPUTS))
$(BUILD)/grid.odb: $(BUILD)/grid.stamp
	$(call stage,grid,$(OPENROAD) flow/grid.tcl)

$(BUILD)/global_place.stamp: $(BUILD)/grid.odb FORCE
	$(call stamp,$< $(ROOT)/flow/global_place.tcl $(ROOT)/flow/settings/global_place.tcl $(ROOT)/flow/scan_stitch.tcl $(STAGE_INPUTS))
$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,$< $(ROOT)/flow/place.tcl $(ROOT)/flow/settings/place.tcl $(STAGE_INPUTS))
$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call stage,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$< $(ROOT)/flow/cts.tcl $(ROOT)/flow/place_swap.tcl $(ROOT)/flow/settings/cts.tcl $(STAGE_INPUTS))
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/global_route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$< $(ROOT)/flow/global_route.tcl $(ROOT)/flow/settings/route.tcl $(ROOT)/flow/settings/global_place.tcl $(STAGE_INPUTS))
$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(call stage,global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/detail_route.stamp: $(BUILD)/global_route.odb FORCE
	$(call stamp,$< $(ROOT)/flow/detail_route.tcl $(ROOT)/flow/settings/route.tcl $(STAGE_INPUTS))
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	$(call stage,detail_route,$(ROUTE_ALLOCATOR) $(OPENROAD) flow/detail_route.tcl)

# setup repair by threshold-voltage swaps on the routed design's parasitics, extracted in a session of their own
$(BUILD)/swap.stamp: $(BUILD)/detail_route.odb FORCE
	$(call stamp,$< $(ROOT)/flow/swap.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/swap_guard.tcl $(ROOT)/flow/settings/route.tcl $(STAGE_INPUTS))
$(BUILD)/swap.odb: $(BUILD)/swap.stamp
	$(call stage,extract,EXTRACT_STAGE=detail_route $(OPENROAD) flow/extract.tcl)
	$(call stage,swap,$(OPENROAD) flow/swap.tcl)

# weak drivers sized up on the same parasitics; the route stage legalises them and routes their nets again
$(BUILD)/size.stamp: $(BUILD)/swap.odb FORCE
	$(call stamp,$< $(ROOT)/flow/size.tcl $(ROOT)/flow/size_up.tcl $(STAGE_INPUTS))
$(BUILD)/size.odb: $(BUILD)/size.stamp
	$(call stage,size,$(OPENROAD) flow/size.tcl)

# hold mended by delay cells, each corner timed in a session of its own, and the changed nets routed again;
# the routed result is then timed the same way. The slow session runs first and writes the SS setup slack that
# the fast session's setup guard reads.
HOLD := HOLD_STAGE=size HOLD_SPEF=$(FLOW_BUILD)/detail_route_rc.spef HOLD_MODE=repair HOLD_SETUP_LIST=$(FLOW_BUILD)/size_setup_slow.txt
HOLD_CHECK := HOLD_STAGE=route HOLD_SPEF=$(FLOW_BUILD)/route_rc.spef HOLD_MODE=check
$(BUILD)/route.stamp: $(BUILD)/size.odb FORCE
	$(call stamp,$< $(BUILD)/size_cells.txt $(ROOT)/flow/hold.tcl $(ROOT)/flow/hold_route.tcl $(ROOT)/flow/hold_route.sh $(ROOT)/flow/route_steps.tcl $(ROOT)/flow/fill.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/settings/route.tcl $(ROOT)/flow/settings/cts.tcl $(STAGE_INPUTS))
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call stage,hold_slow,$(HOLD) HOLD_CORNER=slow $(OPENROAD) flow/hold.tcl)
	$(call stage,hold_fast,$(HOLD) HOLD_CORNER=fast $(OPENROAD) flow/hold.tcl)
	$(call stage,hold_route,HOLD_STAGE=size HOLD_RESIZED=$(FLOW_BUILD)/size_cells.txt flow/hold_route.sh env $(HOLD_ALLOCATOR) $(OPENROAD) flow/hold_route.tcl)
	$(call stage,fill,$(OPENROAD) flow/fill.tcl)
	$(call stage,extract_route,EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl)
	$(call stage,hold_check_slow,$(HOLD_CHECK) HOLD_CORNER=slow $(OPENROAD) flow/hold.tcl)
	$(call stage,hold_check_fast,$(HOLD_CHECK) HOLD_CORNER=fast $(OPENROAD) flow/hold.tcl)
	@grep -h "^hold:" $(BUILD)/hold_*.log

# the stream: cell layouts merged under the routed DEF
$(BUILD)/route.def: $(BUILD)/route.odb $(ROOT)/flow/gds.tcl
	$(call stage,def,$(OPENROAD) flow/gds.tcl)
$(BUILD)/route.gds: $(BUILD)/route.def $(ROOT)/flow/gds.py
	$(call stage,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD))

# cells by unit: the RTL synthesized with its hierarchy kept, at the lowest NUM_WARPS that the architecture accepts
SIZE_BUILD := build/size
SIZE_THREADS ?= 3
size:
	@mkdir -p $(ROOT)/$(SIZE_BUILD)
	@echo "flow: synthesis by unit"
	@$(RUN) SIZE_BUILD=$(SIZE_BUILD) SIZE_THREADS=$(SIZE_THREADS) TOP_PARAMS="NUM_WARPS 24" $(YOSYS) -c flow/synth_units.tcl \
		> $(SIZE_BUILD)/synth.log 2>&1 || { tail -20 $(SIZE_BUILD)/synth.log; exit 1; }
	@$(RUN) python3 flow/unit_size.py $(SIZE_BUILD)/units_stat.json

# timing, cells and area of a stage, from its database in a fresh session
$(BUILD)/%.rpt: $(BUILD)/%.odb $(ROOT)/flow/report.tcl
	@echo "flow: report $*"
	@$(RUN) REPORT_STAGE=$* $(OPENROAD) flow/report.tcl > $(FLOW_BUILD)/$*.report.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*.report.log; exit 1; }

# floorplan and scan targets on the placed design (CHECKED=global_place for the globally placed one)
CHECKED ?= place
check: $(BUILD)/$(CHECKED).odb
	$(RUN) openroad -python -no_init -no_splash -exit checks/floorplan_check.py $(FLOW_BUILD)/$(CHECKED).odb

# The same check must fail on a placed design with a floorplan fault planted in it.
check-fails: $(BUILD)/place.odb
	$(RUN) $(OPENROAD) tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/faults.log 2>&1
	@$(RUN) if openroad -python -no_init -no_splash -exit checks/floorplan_check.py $(FLOW_BUILD)/faults.odb; then \
		echo "check-fails: the check passed a design with planted faults"; exit 1; \
	else echo "check-fails: the check failed on the planted faults, as it must"; fi

# global routing of the placed design, for its overflow only
congestion: $(BUILD)/place.odb
	$(call stage,congestion,$(OPENROAD) flow/congestion.tcl)
	@grep -A12 "Final congestion report" $(BUILD)/congestion.log

# usage of each layer by global routing, as the flow routes a stage, mapped in bins, and the heat map drawn
MAP_STAGE ?= cts
congestion-map: $(BUILD)/$(MAP_STAGE).odb
	@echo "flow: congestion map of $(MAP_STAGE)"
	@$(RUN) MAP_STAGE=$(MAP_STAGE) xvfb-run -a openroad -no_init -no_splash -gui flow/congestion_map.tcl \
		> $(FLOW_BUILD)/$(MAP_STAGE)_map.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(MAP_STAGE)_map.log; exit 1; }
	@head -7 $(BUILD)/$(MAP_STAGE)_congestion_map.txt

early: $(BUILD)/place.odb
	$(RUN) signoff run signoff/rcu.toml --early $(FLOW_BUILD)/place.odb

IMAGE_STAGE ?= place
image: $(BUILD)/$(IMAGE_STAGE).odb
	$(RUN) IMAGE_STAGE=$(IMAGE_STAGE) xvfb-run -a openroad -no_init -no_splash -gui flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

clean:
	rm -rf $(BUILD)
