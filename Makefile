# PMEM: synthesis and layout of the bank partition and the top level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci
.SECONDARY:
.DELETE_ON_ERROR:

ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
export THREADS

# Top that is handed off and checked
# The top is built from the RTL by the flow's base variant. The scan and
# four-state runs read TOP_SIGNOFF as well, so it is set ahead of them.
DELIVERED_TOP := pmem
DELIVERED_TOP_VARIANT := base
DELIVERED_TOP_DESIGN := design.json
TOP_SIGNOFF ?= build/signoff/$(DELIVERED_TOP)

include tools/tools.mk
-include model/model.mk
-include model/murphi.mk
-include tb/bench.mk
-include tb/bank/bench.mk
-include tb/sim.mk
-include scripts/checks.mk
-include scripts/cell_classes.mk
-include scripts/power.mk
-include scripts/spares.mk

LEVELS := pmem_bank pmem

# Sources and constraints of each level
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
rtl_pmem_bank := $(call json_files,designs/pmem_bank.json)
rtl_pmem := $(call json_files,design.json)

sdc_pmem_bank := $(ROOT)/constraints/pmem_bank.func.sdc
sdc_pmem := $(ROOT)/constraints/pmem.func.sdc

# Macros as synthesis sees them
# The top reads the bank as a black box with the timing view written from
# the placed bank.
sram_lib := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
sram_lef := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
bank_views := $(BUILD)/pmem_bank/views
macro_libs_pmem_bank := $(sram_lib)
macro_lefs_pmem_bank := $(sram_lef)
blackboxes_pmem_bank :=
macro_libs_pmem := $(sram_lib) $(bank_views)/pmem_bank_SS.lib
macro_lefs_pmem := $(sram_lef) $(bank_views)/pmem_bank.lef
blackboxes_pmem := pmem_bank

# Layout flow (ORFS)
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin and stays out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs_settings = NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/synth.v SDC_FILE=$(sdc_$(1))
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  $(call orfs_settings,$(1)) $(FLOW_TOOLS)
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a real change and never for a newer date.
# $(1): files, $(2): settings
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' "$(subst ",,$(2))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Settings of one stage: the lines of config.mk under its heading (a
# comment of one word), and those ahead of the first heading
config_part = <(awk 'BEGIN {keep = 1} /^\# [A-Za-z]+$$/ {keep = ($$0 ~ /^\# ($(2))$$/)} keep' flow/$(1)/config.mk)

.PHONY: FORCE
FORCE:

floorplan_scripts := $(addprefix flow/common/,pin_row.tcl scan_swap.tcl stage_report.tcl)
place_scripts := $(addprefix flow/common/,spares.tcl scan_stitch.tcl place_repair.tcl port_buffers.tcl stage_report.tcl)
place_scripts_pmem := flow/pmem/place_repair.tcl flow/common/block_output_buffers.tcl

# Synthesis
$(BUILD)/pmem/synth/inputs.sha: $(bank_views)/pmem_bank_SS.lib
$(BUILD)/%/synth/inputs.sha: FORCE
	$(call write_stamp,$(rtl_$*) $(sdc_$*) $(macro_libs_$*) $(macro_lefs_$*) tools/synth.tcl tools/tools.mk \
	  $(call config_part,$*,Synthesis),$(blackboxes_$*) $(call orfs_settings,$*))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	@echo "synthesis of $*"
	env DESIGN=$* RTL_FILES='$(rtl_$*)' SDC_FILE=$(sdc_$*) SYNTH_DIR=$(@D) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS='$(macro_libs_$*)' \
	  MACRO_LEFS='$(macro_lefs_$*)' BLACKBOXES='$(blackboxes_$*)' \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call orfs,$*) do-yosys do-1_synth > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Floorplan: die, pins, scan swap, macros, taps and grid
$(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/synth.v FORCE
	$(call write_stamp,$< $(sdc_$*) $(macro_libs_$*) $(macro_lefs_$*) $(filter-out $(eco_level_scripts_$*),$(wildcard flow/$*/*.tcl)) $(floorplan_scripts) \
	  $(call config_part,$*,Synthesis|Floorplan),$(call orfs_settings,$*))

$(BUILD)/%/floorplan/floorplan.def: $(BUILD)/%/floorplan/inputs.sha
	@echo "floorplan of $*"
	$(call orfs,$*) do-floorplan > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call stage_report,$*,floorplan,2_floorplan.odb)

# Placement: global placement, scan stitch, repair and legal placement
$(BUILD)/%/place/inputs.sha: $(BUILD)/%/floorplan/floorplan.def FORCE
	$(call write_stamp,$(call results,$*)/2_floorplan.odb $(sdc_$*) $(macro_libs_$*) $(place_scripts) $(place_scripts_$*) \
	  $(call config_part,$*,Placement),$(call orfs_settings,$*))

$(BUILD)/%/place/place.def: $(BUILD)/%/place/inputs.sha
	@echo "placement of $*"
	$(call orfs,$*) do-place > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call stage_report,$*,place,3_place.odb)

# Stage report, DEF and netlist of a saved database
# $(1): level, $(2): stage, $(3): database
define stage_report
	$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/stage_report.tcl \
	  RUN_LOG_NAME_STEM=report_$(2) STAGE=$(2) STAGE_ODB=$(3) STAGE_DIR=$(@D) \
	  > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	cat $(@D)/summary.txt
endef

# Views of the placed bank for the top: abstract, and timing at the slow
# (SS), typical (TT) and fast (FF) corners
# Each corner is written in a session of its own with the flow's libraries
# of that corner, since a session with several corners gives every view the
# slow clock-to-output.
view_corners := SS TT FF
flow_corner_SS := WC
flow_corner_TT := TC
flow_corner_FF := BC
$(bank_views)/pmem_bank_%.lib: $(BUILD)/pmem_bank/place/place.def flow/common/write_views.tcl
	@mkdir -p $(@D)
	$(call orfs,pmem_bank) CORNER=$(flow_corner_$*) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$* VIEW_SOURCE=3_place.odb VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  > $(@D)/views_$*.log 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }
$(bank_views)/pmem_bank.lef: $(bank_views)/pmem_bank_SS.lib
views-pmem_bank: $(foreach corner,$(view_corners),$(bank_views)/pmem_bank_$(corner).lib)
.PHONY: views-pmem_bank

# The top is synthesized against the slow view alone, but its sign-off reads
# all three.
$(BUILD)/pmem/synth/synth.v: | $(bank_views)/pmem_bank_TT.lib $(bank_views)/pmem_bank_FF.lib

# Levels and stages by name
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/place.def))
.PHONY: $(foreach stage,synth floorplan place,$(addprefix $(stage)-,$(LEVELS)))

# Checks of a placed level
# An unconstrained endpoint, a constraint that matches nothing, a placement
# fault (an illegal macro among them) or an unconnected supply fails, and so
# does any miss of the floorplan and scan targets.
check-%: $(BUILD)/%/place/place.def
	@report=$(BUILD)/$*/place; status=0; \
	value() { awk -v key=$$1 '$$1 == key {print $$2}' $$report/summary.txt; }; \
	for key in unconstrained_endpoints unconnected_supply_pins supply_grid_faults placement_violations; do \
	  if [ "$$(value $$key)" != 0 ]; then echo "FAIL $*: $$key $$(value $$key)"; status=1; fi; \
	done; \
	if grep -E "STA-0(363|364|365|366|367|471)|not found" $$report/report.log; then \
	  echo "FAIL $*: the constraints name objects that do not exist"; status=1; fi; \
	python3 scripts/check_floorplan.py --config flow/$*/config.mk --def $$report/place.def \
	  --platform $(PLATFORM_DIR) --limits signoff/$*.limits.toml $(check_lefs_$*) || status=1; \
	exit $$status

check_lefs_pmem := --lef $(bank_views)/pmem_bank.lef

# Continuous integration
# The bench with its coverage and mutants, the bank flow through placement
# with its checks and the equivalence proof, and the early sign-off of both
# levels: the bank on its placed DEF, the top on its synthesized netlist
# with the placed bank's views. The project's own checks and simulations
# are each seen to fail on their bad inputs in tests/cases.
SIGNOFF := signoff
ci_function = build/signoff/ci
ci: ci-function ci-flow ci-early ci-selftest
ci-function:
	$(SIGNOFF) run signoff/pmem.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ci_function)/pmem
	$(SIGNOFF) run signoff/pmem_bank.toml -j $(THREADS) --only lock,design --out $(ci_function)/pmem_bank
ci-flow: check-pmem_bank equivalence
ci-early: $(BUILD)/pmem_bank/place/place.def $(BUILD)/pmem/synth/synth.v
	$(SIGNOFF) run signoff/pmem_bank.toml -j $(THREADS) --early build/pmem_bank/place/place.def --out $(ci_function)/pmem_bank.early
	$(SIGNOFF) run signoff/pmem.toml -j $(THREADS) -D bank_views=build/pmem_bank/views --early build/pmem/synth/synth.v --out $(ci_function)/pmem.early
ci-selftest: own-checks-selftest sims-selftest cell-classes-selftest one-build-selftest power-selftest runs-csv-selftest \
  spare-check-selftest
.PHONY: ci ci-function ci-flow ci-early ci-selftest

# One build of the layouts
# The sign-off's own build of the layouts and the hand-off, run on a
# stand-in flow in a copy of the tree, must run every stage exactly once. In
# the self-test the timing ECO's stamp hashes the database that the ECO
# rewrites in place, which must make the check fail.
one_build := build/checks/one_build
one_build_case := tests/cases/one_build
one-build:
	$(one_build_case)/check.sh $(one_build)/flow
one-build-selftest: one-build
	@log=$(one_build)/eco_source.log; status=0; \
	$(one_build_case)/check.sh $(one_build)/eco_source $(one_build_case)/eco_source.sed \
	  > $$log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && grep -qx "FAIL one_build: timing ECO of pmem ran 2 times" $$log; then \
	  echo "eco_source: fails as expected"; \
	else \
	  cat $$log; echo "eco_source: status $$status, expected 1 with the top's timing ECO run twice"; exit 1; \
	fi
.PHONY: one-build one-build-selftest

# Run table
# Every row of runs/runs.csv must parse to the header's column count. The
# case holds a note with an unquoted comma, on which the check must fail.
runs_csv_dir := build/checks/runs_csv
runs_csv_check = python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1], newline=""))); \
  bad = [f"{sys.argv[1]}:{number}: {len(row)} fields, the header has {len(rows[0])}" for number, row in enumerate(rows, 1) if len(row) != len(rows[0])]; \
  print("\n".join(bad) or f"{sys.argv[1]}: {len(rows) - 1} rows of {len(rows[0])} fields"); sys.exit(1 if bad else 0)'
runs-csv:
	@$(runs_csv_check) runs/runs.csv
runs-csv-selftest: runs-csv
	@mkdir -p $(runs_csv_dir)
	@status=0; $(runs_csv_check) tests/cases/runs_csv/unquoted_comma.csv > $(runs_csv_dir)/unquoted_comma.log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && grep -qF 'unquoted_comma.csv:3: 13 fields' $(runs_csv_dir)/unquoted_comma.log; then \
	  echo "unquoted_comma: fails as expected"; \
	else \
	  cat $(runs_csv_dir)/unquoted_comma.log; echo "unquoted_comma: status $$status, expected 1 at line 3"; exit 1; \
	fi
.PHONY: runs-csv runs-csv-selftest

# Equivalence of the last CI netlist with the RTL
equivalence: $(BUILD)/pmem_bank/place/place.def
	$(EQUIVALENCE) pmem_bank $(BUILD)/pmem_bank/place/pmem_bank_eq \
	  $(BUILD)/pmem_bank/place/place.v $(BUILD)/pmem_bank/synth/stages \
	  '$(rtl_pmem_bank)' '$(macro_libs_pmem_bank)'
.PHONY: equivalence

# Layout pictures
# Drawn from the DEF by the open tool at a scale that shows single cells,
# then cut to 32 colours to stay small.
image_width_pmem_bank := 900
image_width_pmem := 1800
images: $(foreach level,$(LEVELS),doc/images/$(level)_place.png)
doc/images/%_place.png: $(BUILD)/%/place/place.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/$*/config.mk WORK_HOME=$(BUILD)/$*/orfs \
	  $(call orfs_settings,$*) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=image DEF_FILE=$< IMAGE=$(BUILD)/$*/place/layout.png \
	  IMAGE_WIDTH=$(image_width_$*) > $(BUILD)/$*/place/image.log 2>&1
	convert $(BUILD)/$*/place/layout.png -colors 32 -strip PNG8:$@
.PHONY: images

clean-%:
	rm -rf $(BUILD)/$*
.PHONY: $(addprefix clean-,$(LEVELS))
-include flow/stages.mk
-include flow/handoff.mk
-include flow/model_compare.mk
