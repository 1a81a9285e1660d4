# ============================================================================
# backend.mk  Stages after placement, hand-off views and own checks
# ============================================================================

# The main Makefile sets these before it includes this file. The defaults
# are the same, so that 'make -f flow/backend.mk' also works.
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

export TMPDIR       ?= /tmp
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC_FILE     ?= constraints/func.sdc
FLOW_VARIANT        ?= base
THREADS             ?= 8
export RESULTS_DIR  ?= build/flow/results/asap7/ciip_eval/$(FLOW_VARIANT)
export REPORTS_DIR  ?= build/flow/reports/asap7/ciip_eval/$(FLOW_VARIANT)
export LOG_DIR      ?= build/flow/logs/asap7/ciip_eval/$(FLOW_VARIANT)
OBJECTS_DIR         ?= build/flow/objects/asap7/ciip_eval/$(FLOW_VARIANT)
OPENROAD            ?= openroad -no_init -threads $(THREADS) -exit
CONSTRAINTS         ?= $(wildcard constraints/*.sdc)

# Passes of the route stage: ROUTE_END_ITER is the number of the last pass,
# counted from 0, and an empty one leaves the router's own limit.
export ROUTE_END_ITER ?=
export ANTENNA_ROUNDS ?= 3

# The last database of the placement stages.
export PLACED_STAGE ?= 3_3_detail_place

.PHONY: scan cts grt route eco final gds views backend clock_report clock_report_cts signoff bus_plan \
        scan_shift xcheck slvt_share idle_power utilization own_checks

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

STAMPS ?= build/stamps
stamp   = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ 2> /dev/null || sha1sum $< > $@

FORCE:

BACKEND_SCRIPTS = flow/load.tcl flow/backend.tcl flow/useful_skew.tcl flow/port_balance.tcl flow/clock_leaves.tcl \
                  $(CONSTRAINTS)

# $(1) stage script, $(2) database it reads, $(3) database it writes
define backend_stage
$(RESULTS_DIR)/$(3).odb: $(RESULTS_DIR)/$(2).odb $(call stamp,flow/$(1).tcl $(BACKEND_SCRIPTS))
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "== $(1)"
	@$(OPENROAD) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -25 $(LOG_DIR)/$(1).log; exit 1)
	@grep -h "^[0-9]_[0-9]_\|^\[ERROR\|^\[WARNING \(FLW\|CTS\|GRT\|DRT\|RSZ\|DPL\)" $(LOG_DIR)/$(1).log | sort | uniq -c | head -20 || true
endef

$(eval $(call backend_stage,4_1_scan,$(PLACED_STAGE),4_1_scan))
$(eval $(call backend_stage,4_2_cts,4_1_scan,4_2_cts))
$(eval $(call backend_stage,4_3_cts_repair,4_2_cts,4_3_cts_repair))
$(eval $(call backend_stage,5_1_grt,4_3_cts_repair,5_1_grt))
$(eval $(call backend_stage,5_2_route,5_1_grt,5_2_route))
$(eval $(call backend_stage,5_3_eco,5_2_route,5_3_eco))
$(eval $(call backend_stage,6_1_final,5_3_eco,6_final))
$(RESULTS_DIR)/5_3_eco.odb $(RESULTS_DIR)/6_final.odb: $(call stamp,flow/extract.tcl)
$(RESULTS_DIR)/5_3_eco.odb: $(call stamp,flow/eco_route.tcl)

scan:  $(RESULTS_DIR)/4_1_scan.odb
cts:   $(RESULTS_DIR)/4_3_cts_repair.odb
grt:   $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_2_route.odb
eco:   $(RESULTS_DIR)/5_3_eco.odb
final: $(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed through the platform's layer map with the kit cells
# kept as instances. KLayout finds the LEFs relative to the DEF's folder,
# so the technology file is generated against the results folder. The
# fakeram macros have no layout and stay empty.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64, \
              $(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OBJECTS_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(OBJECTS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(RESULTS_DIR) --lef-files $(GDS_LEFS)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(OBJECTS_DIR)/klayout.lyt
	@echo "== 6_2_gds"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=ciip_eval \
	  -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_2_gds.log 2>&1 || (tail -25 $(LOG_DIR)/6_2_gds.log; exit 1)

gds: $(RESULTS_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session for each corner's timing model. The slow session also writes
# the LEF abstract.
$(RESULTS_DIR)/ciip_eval_%.lib: $(RESULTS_DIR)/6_final.odb $(call stamp,flow/6_3_views.tcl $(BACKEND_SCRIPTS))
	@echo "== 6_3_views $*"
	@LOAD_CORNER=$* $(OPENROAD) flow/6_3_views.tcl > $(LOG_DIR)/6_3_views_$*.log 2>&1 \
	  || (tail -25 $(LOG_DIR)/6_3_views_$*.log; exit 1)

views: $(RESULTS_DIR)/ciip_eval_slow.lib $(RESULTS_DIR)/ciip_eval_fast.lib

# GDS, LEF abstract, timing models, netlist and parasitics of both corners
# for hand-off.
backend: gds views

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# One session per corner, on the extracted final layout, or on the tree
# with estimated wires. The kit has one extraction rule set, so the
# typical corner reads the slow corner's parasitics.
clock_report: $(RESULTS_DIR)/6_final.odb
	for corner in slow typical fast; do \
	  REPORT_DB=$(RESULTS_DIR)/6_final.odb REPORT_CORNER=$$corner \
	  REPORT_SPEF=$(RESULTS_DIR)/6_final_$${corner/typical/slow}.spef \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(REPORTS_DIR)/clock_$$corner.txt; \
	done

# CLOCK_STAGE names a placed stage after the tree, 4_2_cts by default.
CLOCK_STAGE ?= 4_2_cts
clock_report_cts: $(RESULTS_DIR)/$(CLOCK_STAGE).odb
	for corner in slow fast; do \
	  REPORT_DB=$(RESULTS_DIR)/$(CLOCK_STAGE).odb REPORT_CORNER=$$corner \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(REPORTS_DIR)/clock_$(CLOCK_STAGE)_$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

# Stations, layers and slack of each long bus on the extracted layout.
bus_plan: $(RESULTS_DIR)/6_final.odb
	BUS_DB=$(RESULTS_DIR)/6_final.odb BUS_SPEF=$(RESULTS_DIR)/6_final_slow.spef \
	  openroad -no_init -threads 2 -exit scripts/bus_plan.tcl
	python3 scripts/bus_plan_tables.py $(REPORTS_DIR)/bus_plan_slow.txt > $(REPORTS_DIR)/bus_plan_slow.rst

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

scan_shift: $(RESULTS_DIR)/6_final.odb
	scripts/scan_shift $(RESULTS_DIR)/6_final.v

xcheck:
	scripts/xcheck

slvt_share: $(RESULTS_DIR)/6_final.odb
	scripts/slvt_share $(RESULTS_DIR)/6_final.v

idle_power: $(RESULTS_DIR)/6_final.odb
	scripts/idle_power $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final_slow.spef

utilization: $(RESULTS_DIR)/6_final.odb
	scripts/utilization $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/6_final.odb

own_checks: scan_shift xcheck slvt_share idle_power utilization

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# From a clean checkout this runs synthesis, every stage to GDS, the clock
# report and the own checks, then every group of the sign-off command.
signoff: backend clock_report own_checks
	signoff run signoff/ciip_eval.toml -D variant=$(FLOW_VARIANT)
