# Stand-in for the ORFS flow
# Every target writes only the files that the project's recipes copy, read
# or hash, after a short pause so that each file gets a later date than the
# one before.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
DESIGN := $(notdir $(patsubst %/orfs,%,$(WORK_HOME)))
FLOW_VARIANT ?= base
RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
LOG_DIR ?= $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)

# Layout and view templates, written once by the check into STUB_FILES
stub_def = cp $(STUB_FILES)/layout.def $(1)
stub_lib = sed 's/@NAME@/$(2)/' $(STUB_FILES)/view.lib > $(1)

# Databases
# $(1): file in the results folder
define database
	@mkdir -p $(RESULTS)
	@sleep 0.01
	@echo "$(DESIGN) $(1)" > $(RESULTS)/$(1)
endef

do-yosys:
	@mkdir -p $(RESULTS)
do-1_synth:
	$(call database,1_synth.v)
do-floorplan:
	$(call database,2_floorplan.odb)
do-place:
	$(call database,3_place.odb)
do-cts:
	$(call database,4_cts.odb)
do-route:
	$(call database,5_route.odb)
do-finish:
	$(call database,6_final.odb)
do-gds: do-finish
	$(call database,6_final.gds)
	$(call database,6_final.v)
	$(call database,6_final.spef)
	$(call database,6_final.sdc)
	@$(call stub_def,$(RESULTS)/6_final.def)

# Scripts of the project, by name
script := $(basename $(notdir $(RUN_SCRIPT)))

define stage_files
	@test -f $(STAGE_DIR)/$(STAGE).def || { $(call stub_def,$(STAGE_DIR)/$(STAGE).def); \
	  echo "$(DESIGN) $(STAGE)" > $(STAGE_DIR)/$(STAGE).v; }
	@printf '%s\n' "setup_wns_slow_ps 1.0" "hold_wns_slow_ps 1.0" "cells 100" "std_cell_area_um2 10.0" \
	  > $(STAGE_DIR)/summary.txt
endef

run_stage_report = $(stage_files)
define run_corner_report
	$(stage_files)
	@test $(STAGE_PARASITICS) = placement || test -f $(STAGE_DIR)/$(STAGE).spef || \
	  echo "$(DESIGN) $(STAGE)" > $(STAGE_DIR)/$(STAGE).spef
endef
define run_write_views
	@$(call stub_lib,$(VIEW_DIR)/$(DESIGN)_$(VIEW_CORNER).lib,$(DESIGN)_$(VIEW_CORNER))
	@echo "$(DESIGN) abstract" > $(VIEW_DIR)/$(DESIGN).lef
endef
define run_final_views
	@$(call stub_lib,$(VIEW_DIR)/$(DESIGN)_$(VIEW_CORNER).lib,$(DESIGN)_$(VIEW_CORNER))
	@test $(VIEW_CORNER) != SS || echo "$(DESIGN) abstract" > $(VIEW_DIR)/$(DESIGN).lef
endef
# The timing ECO rewrites the routed database in place, and so does its
# stand-in, with content of its own.
define run_eco
	@sleep 0.01
	@echo "$(DESIGN) $(ECO_RESULT_ODB) after the ECO" > $(RESULTS)/$(ECO_RESULT_ODB)
	@echo "[INFO DRT-0199]   Number of violations = 0."
endef
define run_handoff_sdc
	@echo "create_clock -name clk -period 1.0 [get_ports clk]" > $(MODE_SDC_OUT)
endef

run:
	@mkdir -p $(LOG_DIR)
	@sleep 0.01
	$(or $(run_$(script)),$(error the stub flow has no stand-in for $(RUN_SCRIPT)))
