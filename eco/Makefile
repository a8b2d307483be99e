ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/eco
RUN := cd $(ROOT) &&

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/eco
export TMPDIR := /tmp
export FLOW_SDC := eco/constraints/rcu_func.sdc
# the routed base and its extracted parasitics, inside this checkout
export BASE_DB ?= build/flow/route.odb
export BASE_SPEF ?= build/flow/route_rc.spef
ifneq ($(filter /% ../%,$(BASE_DB) $(BASE_SPEF))$(findstring /../,$(BASE_DB) $(BASE_SPEF)),)
$(error BASE_DB and BASE_SPEF must be paths inside the repository)
endif
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
# the routing stages run with jemalloc, as the base's do (flow/Makefile)
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ALLOCATOR = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC),$(error $(JEMALLOC) is missing: install libjemalloc2))
# The hold routing session runs with the C library's allocator, in at most four arenas: under jemalloc it took
# signal 11 as it started or before its first pass in six sessions in a row (the build of 7fef7dd).
HOLD_ALLOCATOR := MALLOC_ARENA_MAX=4
JOBS ?= 4

FLOW_SETUP := $(ROOT)/flow/open.tcl $(ROOT)/flow/platform.tcl $(wildcard $(ROOT)/flow/settings/*.tcl)
SDC_FILES := $(wildcard $(ROOT)/eco/constraints/*.sdc) $(wildcard $(ROOT)/constraints/*.sdc) /opt/signoff/sdc.tcl
STAGE_INPUTS := $(FLOW_SETUP) $(ROOT)/eco/settings.tcl $(SDC_FILES)

.PHONY: all place check check-fails signoff FORCE
.DELETE_ON_ERROR:
# one stage at a time: the routing sessions need most of the machine's memory
.NOTPARALLEL:

all: $(BUILD)/route.gds $(BUILD)/route.rpt check

# the ECO up to its placed and filled database, ahead of routing
place: $(BUILD)/eco_place.odb

# As in the flow, a stage reruns when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when they differ. The base database is an input by content like any other.
define stamp
	@mkdir -p $(BUILD)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } | sed 's# $(ROOT)/# #' > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define stage
	@echo "eco: $(1)"
	@$(RUN) $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

# pins moved, port buffers moved and repaired, fill placed
$(BUILD)/eco_place.stamp: $(ROOT)/$(BASE_DB) $(ROOT)/$(BASE_SPEF) FORCE
	$(call stamp,$(ROOT)/$(BASE_DB) $(ROOT)/$(BASE_SPEF) $(ROOT)/eco/eco.tcl $(STAGE_INPUTS))
$(BUILD)/eco_place.odb: $(BUILD)/eco_place.stamp
	$(call stage,eco,$(OPENROAD) eco/eco.tcl)

# the changed nets routed again, in a new session at each stop at pin access
$(BUILD)/eco.stamp: $(BUILD)/eco_place.odb FORCE
	$(call stamp,$< $(ROOT)/eco/route.tcl $(ROOT)/eco/route.sh $(ROOT)/flow/route_steps.tcl $(STAGE_INPUTS))
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call stage,eco_route,eco/route.sh env $(ROUTE_ALLOCATOR) $(OPENROAD) eco/route.tcl)

# parasitics in a session of their own, as in the flow's route stage
$(BUILD)/eco_rc.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$< $(ROOT)/flow/extract.tcl $(STAGE_INPUTS))
$(BUILD)/eco_rc.spef: $(BUILD)/eco_rc.stamp
	$(call stage,extract_eco,EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl)

# Hold mended as the flow's route stage mends it, with the ECO's constraints and its own names for the delay cells:
# each corner in a session of its own, the slow one first, since it lists the SS setup slack that the fast one
# guards, the changed nets routed again, then both corners timed again.
HOLD := HOLD_STAGE=eco HOLD_SPEF=$(FLOW_BUILD)/eco_rc.spef HOLD_MODE=repair HOLD_SETUP_LIST=$(FLOW_BUILD)/eco_setup_slow.txt
HOLD_CHECK := HOLD_STAGE=route HOLD_SPEF=$(FLOW_BUILD)/route_rc.spef HOLD_MODE=check
export HOLD_PREFIX := eco_hold
$(BUILD)/route.stamp: $(BUILD)/eco_rc.spef FORCE
	$(call stamp,$(BUILD)/eco.odb $< $(ROOT)/flow/hold.tcl $(ROOT)/flow/hold_route.tcl $(ROOT)/flow/hold_route.sh $(ROOT)/flow/route_steps.tcl $(ROOT)/flow/fill.tcl $(ROOT)/flow/extract.tcl $(STAGE_INPUTS))
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call stage,hold_slow,$(HOLD) HOLD_CORNER=slow $(OPENROAD) flow/hold.tcl)
	$(call stage,hold_fast,$(HOLD) HOLD_CORNER=fast $(OPENROAD) flow/hold.tcl)
	$(call stage,hold_route,HOLD_STAGE=eco flow/hold_route.sh env $(HOLD_ALLOCATOR) $(OPENROAD) flow/hold_route.tcl)
	$(call stage,fill,$(OPENROAD) flow/fill.tcl)
	$(call stage,extract_route,EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl)
	$(call stage,hold_check_slow,$(HOLD_CHECK) HOLD_CORNER=slow $(OPENROAD) flow/hold.tcl)
	$(call stage,hold_check_fast,$(HOLD_CHECK) HOLD_CORNER=fast $(OPENROAD) flow/hold.tcl)
	@grep -h "^hold:" $(BUILD)/hold_*.log

$(BUILD)/report.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$< $(BUILD)/route_rc.spef $(ROOT)/eco/report.tcl $(STAGE_INPUTS))
$(BUILD)/route.rpt: $(BUILD)/report.stamp
	$(call stage,report,$(OPENROAD) eco/report.tcl)

$(BUILD)/def.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$< $(ROOT)/flow/gds.tcl $(FLOW_SETUP))
$(BUILD)/route.def: $(BUILD)/def.stamp
	$(call stage,def,$(OPENROAD) flow/gds.tcl)

$(BUILD)/gds.stamp: $(BUILD)/route.def FORCE
	$(call stamp,$< $(ROOT)/flow/gds.py)
$(BUILD)/route.gds: $(BUILD)/gds.stamp
	$(call stage,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD))

# The check must fail each item on a copy of the ECO database with a fault planted for it, and must count the
# planted delay cells, named as the hold stage names its own, among the added cells.
check-fails: $(BUILD)/route.odb
	$(call stage,faults,ECO_DB=$(FLOW_BUILD)/route.odb ECO_FAULTS=$(FLOW_BUILD)/faults.odb $(OPENROAD) tests/cases/eco_faults.tcl)
	-@$(RUN) openroad -python -no_init -no_splash -exit checks/eco_check.py $(BASE_DB) $(FLOW_BUILD)/route.odb > $(FLOW_BUILD)/check.log 2>&1
	-@$(RUN) openroad -python -no_init -no_splash -exit checks/eco_check.py $(BASE_DB) $(FLOW_BUILD)/faults.odb > $(FLOW_BUILD)/faults_check.log 2>&1
	@$(RUN) if [ $$(grep -cE '^FAIL  (cell_changes|clock_tree|east_pins):' $(FLOW_BUILD)/faults_check.log) -ne 3 ]; then \
		grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/faults_check.log; echo "eco check: an item passed with its fault planted"; exit 1; \
	else grep -E '^FAIL' $(FLOW_BUILD)/faults_check.log; echo "eco check: every item failed on the planted faults, as it must"; fi
	@$(RUN) planted=$$(sed -n 's/^faults: \([0-9]*\) delay cells added$$/\1/p' $(FLOW_BUILD)/faults.log); \
		set -- $$(sed -n 's/^ *added \([0-9]*\) (\([0-9]*\) delay cells.*/\1 \2/p' $(FLOW_BUILD)/check.log $(FLOW_BUILD)/faults_check.log); \
		if [ -z "$$planted" ] || [ $$# -ne 4 ] || [ $$3 -ne $$(($$1 + planted)) ] || [ $$4 -ne $$(($$2 + planted)) ]; then \
			echo "eco check: the $$planted planted delay cells are not all counted as added ($$*)"; exit 1; \
		else echo "eco check: the $$planted planted delay cells are counted as added, as they must be"; fi

check: check-fails
	$(RUN) openroad -python -no_init -no_splash -exit checks/eco_check.py $(BASE_DB) $(FLOW_BUILD)/route.odb

signoff: $(BUILD)/route.gds
	$(RUN) signoff run signoff/rcu_eco.toml -j $(JOBS) --out build/signoff/eco $(SIGNOFF_ARGS)
