ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/eco
RUN := cd $(ROOT) &&

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/eco
export TMPDIR := /tmp
export BASE_DB ?= build/flow/route.odb
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
JOBS ?= 4

.PHONY: all check check-fails signoff
.DELETE_ON_ERROR:

all: $(BUILD)/route.gds $(BUILD)/route.rpt check

define stage
	@echo "eco: $(1)"
	@mkdir -p $(BUILD)
	@$(RUN) $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

# pins moved, port buffers moved and repaired, changed nets routed again
$(BUILD)/route.odb: $(ROOT)/$(BASE_DB) $(ROOT)/eco/eco.tcl $(ROOT)/eco/settings.tcl $(wildcard $(ROOT)/eco/constraints/*.sdc)
	$(call stage,eco,$(OPENROAD) eco/eco.tcl)

# parasitics in a session of their own, as in the flow's route stage
$(BUILD)/route_rc.spef: $(BUILD)/route.odb
	$(call stage,extract,EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl)

$(BUILD)/route.rpt: $(BUILD)/route_rc.spef $(ROOT)/eco/report.tcl
	$(call stage,report,$(OPENROAD) eco/report.tcl)

$(BUILD)/route.def: $(BUILD)/route.odb
	$(call stage,def,$(OPENROAD) flow/gds.tcl)
$(BUILD)/route.gds: $(BUILD)/route.def
	$(call stage,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD))

# The check must fail each item on a copy of the ECO database with a fault planted for it.
check-fails: $(BUILD)/route.odb
	$(call stage,faults,ECO_DB=$(FLOW_BUILD)/route.odb ECO_FAULTS=$(FLOW_BUILD)/faults.odb $(OPENROAD) tests/cases/eco_faults.tcl)
	-@$(RUN) openroad -python -no_init -no_splash -exit checks/eco_check.py $(BASE_DB) $(FLOW_BUILD)/faults.odb > $(FLOW_BUILD)/faults_check.log 2>&1
	@$(RUN) if [ $$(grep -cE '^FAIL  (cell_changes|clock_tree|east_pins):' $(FLOW_BUILD)/faults_check.log) -ne 3 ]; then \
		grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/faults_check.log; echo "eco check: an item passed with its fault planted"; exit 1; \
	else grep -E '^FAIL' $(FLOW_BUILD)/faults_check.log; echo "eco check: every item failed on the planted faults, as it must"; fi

check: check-fails
	$(RUN) openroad -python -no_init -no_splash -exit checks/eco_check.py $(BASE_DB) $(FLOW_BUILD)/route.odb

signoff: $(BUILD)/route.gds
	$(RUN) signoff run signoff/rcu_eco.toml -j $(JOBS) --out build/signoff/eco $(SIGNOFF_ARGS)
