# ============================================================================
# Makefile  Synthesis, placement flow and checks of ciip_eval
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

export TMPDIR      ?= /tmp
export FLOW_HOME   ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SDC_FILE     = constraints/func.sdc

THREADS      ?= 8
FLOW_VARIANT ?= base
export RESULTS_DIR = build/flow/results/asap7/ciip_eval/$(FLOW_VARIANT)
export REPORTS_DIR = build/flow/reports/asap7/ciip_eval/$(FLOW_VARIANT)
LOG_DIR            = build/flow/logs/asap7/ciip_eval/$(FLOW_VARIANT)
OBJECTS_DIR        = build/flow/objects/asap7/ciip_eval/$(FLOW_VARIANT)

SIGNOFF  = signoff run signoff/ciip_eval.toml
OPENROAD = openroad -no_init -threads $(THREADS) -exit

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, which has no scan twin.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

RTL         = $(wildcard rtl/*.sv rtl/macros/*.sv)
CONSTRAINTS = $(wildcard constraints/*.sdc)

# Content stamps. A stamp is rewritten only when its file's content
# changes, so a stage is redone on a changed input and never on a touched
# one.
STAMPS = build/stamps
stamp  = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ 2> /dev/null || sha1sum $< > $@

FORCE:

.PHONY: all synth floorplan global_place place early check_floorplan units units_stat ci clean_flow

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(RESULTS_DIR)/1_synth.odb

# ABC takes about ten minutes, so each netlist is also kept under
# /var/cache by the hash of its sources, scripts, clock period and Yosys
# version, and a later run with the same inputs copies it back. A landing
# check (CI set) always synthesizes afresh and leaves the cache alone.
SYNTH_INPUTS = $(RTL) flow/config.mk flow/synth.tcl
SYNTH_KEY   := $(shell (cat $(SYNTH_INPUTS); grep -m1 -- -period $(SDC_FILE); yosys -V) 2>/dev/null \
                 | sha1sum | cut -c1-16)
SYNTH_CACHE  = /var/cache/ciip/synth/$(FLOW_VARIANT)-$(SYNTH_KEY)
SYNTH_FILES  = 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc

$(RESULTS_DIR)/1_synth.odb: $(call stamp,$(SYNTH_INPUTS) $(SDC_FILE))
	@if [[ -z "$${CI:-}" && -f $(SYNTH_CACHE)/1_synth.odb ]]; then \
	  mkdir -p $(RESULTS_DIR) $(REPORTS_DIR); \
	  cp $(addprefix $(SYNTH_CACHE)/,$(SYNTH_FILES)) $(RESULTS_DIR)/; \
	  cp $(SYNTH_CACHE)/synth_stat.txt $(REPORTS_DIR)/; \
	  echo "== synthesis copied from $(SYNTH_CACHE)"; \
	else \
	  $(ORFS) clean_synth; \
	  $(ORFS) synth; \
	  if [[ -z "$${CI:-}" ]]; then \
	    rm -rf $(SYNTH_CACHE) $(SYNTH_CACHE).part; \
	    mkdir -p $(SYNTH_CACHE).part; \
	    cp $(addprefix $(RESULTS_DIR)/,$(SYNTH_FILES)) $(REPORTS_DIR)/synth_stat.txt $(SYNTH_CACHE).part/; \
	    mv -T $(SYNTH_CACHE).part $(SYNTH_CACHE); \
	  fi; \
	fi

# Cell count by module instance, from a netlist that keeps every module.
# Counts are each instance's own cells, without its submodules.
units:
	$(MAKE) FLOW_VARIANT=units units_stat

units_stat:
	$(ORFS) clean_synth
	$(ORFS) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(RESULTS_DIR)/1_2_yosys.v
	@awk '/design hierarchy/ {on = 1} on && /^ +[0-9]+ / {print; rows = 1; next} \
	      on && rows {exit} on {print}' $(REPORTS_DIR)/synth_stat.txt

# ----------------------------------------------------------------------------
# Stages after synthesis
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, so a
# change restarts the flow at the first stage that it touches.
define stage
$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(2).odb $(call stamp,flow/$(1).tcl flow/load.tcl $(CONSTRAINTS))
	@mkdir -p $(LOG_DIR)
	@echo "== $(1)"
	@$(OPENROAD) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -25 $(LOG_DIR)/$(1).log; exit 1)
	@grep -h "^\[ERROR\|^\[WARNING \(FLW\|GPL\|DPL\|RSZ\|PDN\)" $(LOG_DIR)/$(1).log | sort | uniq -c | head -20 || true
endef

$(eval $(call stage,2_1_floorplan,1_synth))
$(eval $(call stage,2_2_macros,2_1_floorplan))
$(eval $(call stage,2_3_pins,2_2_macros))
$(eval $(call stage,2_4_tapcell,2_3_pins))
$(eval $(call stage,2_5_pdn,2_4_tapcell))
$(eval $(call stage,2_6_scan,2_5_pdn))
$(eval $(call stage,3_1_global_place,2_6_scan))
$(eval $(call stage,3_2_repair,3_1_global_place))
$(eval $(call stage,3_3_detail_place,3_2_repair))

floorplan:    $(RESULTS_DIR)/2_6_scan.odb
global_place: $(RESULTS_DIR)/3_1_global_place.odb
place:        $(RESULTS_DIR)/3_3_detail_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

PLACED ?= $(RESULTS_DIR)/3_3_detail_place.odb

early: $(PLACED)
	$(SIGNOFF) --early $(PLACED)

check_floorplan: $(PLACED)
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# The landing check: the model self-test, the check of resets used as data,
# sign-off's lock, design, bench, coverage and mutants, then the flow through
# global placement with its own checks, the early sign-off of that database and
# the floorplan targets.
ci:
	python3 model/test_ciip_model.py
	scripts/reset_data
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) global_place
	$(MAKE) early PLACED=$(RESULTS_DIR)/3_1_global_place.odb
	$(MAKE) check_floorplan PLACED=$(RESULTS_DIR)/3_1_global_place.odb

clean_flow:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(OBJECTS_DIR)

# ----------------------------------------------------------------------------
# Clock tree, routing, hand-off views and their checks
# ----------------------------------------------------------------------------

include flow/backend.mk
