# Hand-off views of both levels, and the sign-off of the whole design
# Read by the project Makefile after flow/stages.mk, whose rules and
# variables it uses.

HANDOFF := $(BUILD)/handoff
handoff_corners := SS:WC TT:TC FF:BC
handoff_modes := func shift
corner_of = $(word 1,$(subst :, ,$(1)))
flow_corner_of = $(word 2,$(subst :, ,$(1)))

# Layouts that the hand-off takes
# The top is the delivered one (DELIVERED_TOP), whose final databases stand
# in a flow variant (DELIVERED_TOP_VARIANT) of the top's ORFS results. Its
# sessions below name that variant, so that they read its final database.
results_of_pmem_bank := $(call results,pmem_bank)
results_of_pmem := $(BUILD)/pmem/orfs/results/asap7/pmem/$(DELIVERED_TOP_VARIANT)
variant_of_pmem := FLOW_VARIANT=$(DELIVERED_TOP_VARIANT)

# The top's final database before its ECO, named in the manifest
top_start := $(if $(filter-out pmem,$(DELIVERED_TOP)),$(call results,pmem)/6_final.odb)

# The sessions below keep their logs with the hand-off, the flow's own copy
# in a folder below.
handoff_session = $(call orfs_post,$(1)) $(variant_of_$(1)) LOG_DIR=$(HANDOFF)/logs/$(1)/flow

# Final folders and views that the hand-off copies
# From the routed databases as they stand (ROUTED_AS_BUILT, below), they are
# named by relative paths that no rule of the flow matches, so make takes
# them as they are and the manifest checks their dates.
ifdef ROUTED_AS_BUILT
final_of_pmem_bank := build/pmem_bank/final
final_of_pmem := build/$(DELIVERED_TOP)/final
views_of_pmem_bank := build/pmem_bank/final/views
else
final_of_pmem_bank := $(BUILD)/pmem_bank/final
final_of_pmem := $(BUILD)/$(DELIVERED_TOP)/final
views_of_pmem_bank := $(routed_bank_views)
endif

# Views of the routed top
# Written like the bank's, one corner a session. The top's settings name the
# bank's slow view, so each session gets the bank's view of its own corner.
top_views := $(HANDOFF)/views
define top_view
$(top_views)/pmem_$(1).lib: $(final_of_pmem)/final.def $(view_scripts) $(views_of_pmem_bank)/pmem_bank_$(1).lib
	@mkdir -p $$(@D) $(HANDOFF)/logs/pmem
	$$(call handoff_session,pmem) ADDITIONAL_LIBS='$(abspath $(views_of_pmem_bank))/pmem_bank_$(1).lib $(sram_lib)' \
	  run RUN_SCRIPT=$(ROOT)/flow/common/final_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(1) CORNERS= CORNER=$(2) VIEW_CORNER=$(1) VIEW_DIR=$$(@D) \
	  VIEW_SPEF=$(abspath $(final_of_pmem))/final.spef \
	  > $(HANDOFF)/logs/pmem/views_$(1).log 2>&1 || { tail -30 $(HANDOFF)/logs/pmem/views_$(1).log; exit 1; }
	test -s $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call top_view,$(call corner_of,$(corner)),$(call flow_corner_of,$(corner)))))
$(top_views)/pmem.lef: $(top_views)/pmem_SS.lib

views-final-pmem: $(foreach corner,SS TT FF,$(top_views)/pmem_$(corner).lib)
.PHONY: views-final-pmem

views_of_pmem := $(top_views)

# The top's stages read every view of the routed bank, the typical one and
# the abstract included, and their check stops the hand-off where one is
# missing. It therefore writes them all first, so that the hand-off also
# runs from an empty build folder.
routed-bank-views: views-final-pmem_bank

# Constraints of each mode on the routed level
# Written back out by the timer, they carry the reference pin of every port
# budget and need none of the sign-off helper's procedures.
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(final_of_$(1))/final.def constraints/$(1).$(2).sdc flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	$$(call handoff_session,$(1)) run RUN_SCRIPT=$(ROOT)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$(2) \
	  MODE_SDC=$(ROOT)/constraints/$(1).$(2).sdc MODE_SPEF=$(abspath $(final_of_$(1)))/final.spef MODE_SDC_OUT=$$@ \
	  > $(HANDOFF)/logs/$(1)/$(2).sdc.log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1)/$(2).sdc.log; exit 1; }
	test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Layout, netlist, parasitics and views of each level
# ASAP7 has one set of extraction rules, so the final extraction serves
# every corner and the three SPEF files are links to one. The GDS, like the
# netlist and SPEF, is named through the final DEF, because the final GDS has
# no recipe of its own and make searches its implicit rules for one in an
# empty build folder.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(final_of_$(1))/final.def
	@mkdir -p $$(@D)
	cp $(final_of_$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(final_of_$(1))/final.def
	@mkdir -p $$(@D)
	cp $(final_of_$(1))/final.v $$@

$(HANDOFF)/$(1)/$(1)_SS.spef: $(final_of_$(1))/final.def
	@mkdir -p $$(@D)
	cp $(final_of_$(1))/final.spef $$@
$(HANDOFF)/$(1)/$(1)_TT.spef $(HANDOFF)/$(1)/$(1)_FF.spef: $(HANDOFF)/$(1)/$(1)_SS.spef
	ln -f $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(views_of_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(views_of_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Spare cells of each level, from its final layout
$(HANDOFF)/%_spares.csv: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory spare-check-$(spare_handoff_$(notdir $*)) SPARE_DEF_$(spare_handoff_$(notdir $*))=$(final_of_$(notdir $*))/final.def
	cmp -s $(spares_dir)/$(spare_handoff_$(notdir $*))_spares.csv $@ || cp $(spares_dir)/$(spare_handoff_$(notdir $*))_spares.csv $@

handoff_files = $(1).gds $(1).lef $(1).v $(1)_spares.csv \
  $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc)
handoff_files_pmem_bank := $(call handoff_files,pmem_bank)
handoff_files_pmem := $(call handoff_files,pmem) south_pin_order.csv south_pin_order.rst bank_mapping.rst

# Copies and the files that they must still equal
handoff_copies = $(1)/$(1).gds:$(abspath $(final_of_$(1)))/final.gds $(1)/$(1).v:$(abspath $(final_of_$(1)))/final.v \
  $(foreach corner,SS TT FF,$(1)/$(1)_$(corner).spef:$(abspath $(final_of_$(1)))/final.spef \
  $(1)/$(1)_$(corner).lib:$(abspath $(views_of_$(1)))/$(1)_$(corner).lib) $(1)/$(1).lef:$(abspath $(views_of_$(1)))/$(1).lef

# South-edge pin order and bank mapping for the butterfly array
$(HANDOFF)/pmem/south_pin_order.csv $(HANDOFF)/pmem/south_pin_order.rst &: $(final_of_pmem)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --csv $(@D)/south_pin_order.csv --rst $(@D)/south_pin_order.rst

$(HANDOFF)/pmem/bank_mapping.rst: model/pmem_model.py
	@mkdir -p $(@D)
	python3 model/pmem_model.py mapping-doc --output $@

# Committed copies, which sign-off compares with each build's ([[rebuilt]])
pin-order-doc: $(HANDOFF)/pmem/south_pin_order.csv
	cp $(HANDOFF)/pmem/south_pin_order.csv $(HANDOFF)/pmem/south_pin_order.rst doc/
.PHONY: pin-order-doc

$(foreach level,$(LEVELS),$(eval handoff-$(level): $(addprefix $(HANDOFF)/$(level)/,$(handoff_files_$(level)))))
.PHONY: $(addprefix handoff-,$(LEVELS))

# Runs that made the layouts
# A layout's run is the row of runs/runs.csv, under the name of its final
# folder, with the cell count and cell area of its final report. A layout
# that is rebuilt before its run is recorded has no such row, and its run is
# then given on the command line (RUN_pmem_bank, RUN_pmem).
run_name_pmem_bank := pmem_bank
run_name_pmem := $(DELIVERED_TOP)
run_label_pmem_bank := bank
run_label_pmem := top

# $(1): name in runs/runs.csv, $(2): final folder
run_lookup = summary=$(2)/summary.txt; \
  cells=$$(awk '$$1 == "cells" {print $$2}' $$summary); area=$$(awk '$$1 == "std_cell_area_um2" {print $$2}' $$summary); \
  run=$(or $(RUN_$(1)),$$(awk -F, -v level=$(1) -v cells=$$cells -v area=$$area \
    '$$1 == level && $$10 == cells && $$9 + 0 == area + 0 {run = $$2} END {print run}' runs/runs.csv)); \
  label="$(run_label_$(1)) run $${run:-not yet in runs/runs.csv ($$cells cells, $$area um2)}"

# Manifest of the whole hand-off
# It fails where a copy no longer equals its source, where a view or
# constraint file is older than its database, where the bank's layout or the
# top's start before its ECO is newer than the top's final database, or where
# an SDC still calls the sign-off helper, since the files would then not come
# from one build. Each database line gives the run, date and checksum.
# $(1): line head, $(2): name in runs/runs.csv, $(3): final folder, $(4): database
manifest_database = $(call run_lookup,$(2),$(3)); \
  echo "\# $(1): $$label, final database finished $$(date -u -r $(4) '+%Y-%m-%d %H:%M UTC')," \
    "sha256 $$(sha256sum $(4) | cut -d' ' -f1)";

$(HANDOFF)/manifest.txt: $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(handoff_files_$(level)))) FORCE
	@rm -f $@
	@cd $(HANDOFF) && for pair in $(foreach level,$(LEVELS),$(call handoff_copies,$(level))); do \
	  cmp -s $${pair%%:*} $${pair#*:} || { echo "$${pair%%:*} differs from $${pair#*:}"; exit 1; }; done
	@for pair in $(foreach level,$(LEVELS),$(foreach file,$(views_of_$(level))/$(level).lef \
	    $(foreach corner,SS TT FF,$(views_of_$(level))/$(level)_$(corner).lib) \
	    $(foreach mode,$(handoff_modes),$(HANDOFF)/$(level)/$(level).$(mode).sdc),$(file):$(results_of_$(level))/6_final.odb)); do \
	  test $${pair%%:*} -nt $${pair#*:} || { echo "$${pair%%:*} is older than its final database"; exit 1; }; done
	@for file in $(results_of_pmem_bank)/6_final.odb $(final_of_pmem_bank)/final.gds $(top_start); do \
	  test $$file -ot $(results_of_pmem)/6_final.odb || { echo "$$file is newer than the top's final database"; exit 1; }; done
	@! grep -l "at_mean_arrival\|/opt/signoff" $(HANDOFF)/*/*.sdc
	@{ echo "# PMEM hand-off from commit $$(git rev-parse HEAD)"; \
	  git status --porcelain | sed 's/^/# changed since that commit: /'; \
	  $(foreach level,$(LEVELS),$(call manifest_database,$(level),$(run_name_$(level)),$(final_of_$(level)),$(results_of_$(level))/6_final.odb)) \
	  $(if $(top_start),$(call manifest_database,pmem start before its ECO,pmem,$(BUILD)/pmem/final,$(top_start))) \
	  cd $(@D) && sha256sum $(foreach level,$(LEVELS),$(addprefix $(level)/,$(handoff_files_$(level)))); } > $@.new
	@mv $@.new $@
	@echo "hand-off in $(@D)"
	@grep "^# pmem" $@

handoff: $(HANDOFF)/manifest.txt
.PHONY: handoff

# Hand-off from the routed databases as they stand
# The final folders and the bank's views are then named by relative paths
# (above), so make redoes no stage and takes the bank's views as they are.
# It still rewrites the top's views and the constraint files where they are
# older than their database.
handoff-routed $(addprefix handoff-routed-,$(LEVELS)):
	$(MAKE) --no-print-directory $(patsubst handoff-routed%,handoff%,$@) ROUTED_AS_BUILT=1
.PHONY: handoff-routed $(addprefix handoff-routed-,$(LEVELS))

# Sign-off of the whole design
# The bank and the top are built in order, since the top's clock tree reads
# the routed bank's views. The sign-off runs of the bank and of the top and
# the own checks then go one at a time, the bank before the top and both
# before the checks that read their outputs, and all of them run even when
# an earlier one fails. The own checks are the scripts of scripts/checks.mk,
# the scan and four-state simulations and the model comparison, and their
# summary holds them to signoff/pending.
signoff_checks = $(own_check_keys) $(simulation_keys) $(compare_keys)
signoff_checks_run := $(BUILD)/checks/signoff
signoff_names := pmem_bank $(DELIVERED_TOP)

signoff: signoff-layouts
	$(MAKE) --no-print-directory -j1 -k $(addprefix signoff-,$(signoff_names)) signoff-own-checks signoff-verdicts

signoff-own-checks:
	$(call run_own_checks,$(signoff_checks),$(signoff_checks_run))

# Layouts and hand-off that the sign-off reads
# The check one-build runs these on a stand-in flow and fails where a stage
# runs twice.
signoff-layouts:
	$(MAKE) --no-print-directory final-pmem_bank views-final-pmem_bank
	$(MAKE) --no-print-directory final-pmem $(BUILD)/pmem/floorplan/bumps.toml
	$(MAKE) --no-print-directory views-final-pmem
	$(MAKE) --no-print-directory handoff

# The runs record their figures in runs/signoff.csv, which is committed
# after a clean run, so that later runs compare against that build.
SIGNOFF_RECORD ?= --record
$(addprefix signoff-,$(sort $(LEVELS) $(signoff_names))):
	$(SIGNOFF) run signoff/$(patsubst signoff-%,%,$@).toml -j $(THREADS) $(SIGNOFF_RECORD)

# A sign-off run or the own checks that end OPEN have every failure in
# signoff/pending and exit 0, so the design is signed off only where all
# three say PASS.
signoff-verdicts:
	@for name in $(signoff_names); do \
	  python3 -c 'import json, sys; print("sign-off of", sys.argv[2] + ":", json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$name/report.json $$name; \
	done
	@tail -n 1 $(signoff_checks_run)/summary.txt
.PHONY: signoff signoff-layouts $(addprefix signoff-,$(sort $(LEVELS) $(signoff_names))) signoff-own-checks signoff-verdicts

# Release runs of the partition and the top
# The runs go one at a time, bank first, because the top's run reads the
# bank's sign-off folder, which a run empties before it writes it again.
# Every run goes ahead after a failure. Each log is kept beside the run's
# folder rather than in it, so that the next run of that level does not
# delete it.
RELEASE_NAMES ?= pmem_bank $(DELIVERED_TOP)
release_names := $(RELEASE_NAMES)
release_log = build/signoff/$(1).release.log

release:
	$(MAKE) --no-print-directory -j1 -k $(addprefix release-,$(release_names)) release-verdicts

$(addprefix release-,$(release_names)):
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(patsubst release-%,%,$@).toml -j $(THREADS) --release 2>&1 \
	  | tee $(call release_log,$(patsubst release-%,%,$@))

release-verdicts:
	@for name in $(release_names); do \
	  verdict=$$(grep -h "^SIGNOFF " $(call release_log,$$name) 2>/dev/null | tail -n 1 || true); \
	  echo "release run of $$name: $${verdict:-no verdict in $(call release_log,$$name)}"; \
	done
.PHONY: release $(addprefix release-,$(release_names)) release-verdicts
