# Spare clusters of the routed levels

spares_dir := build/checks/spares
spares_platform := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
spare_lefs := $(foreach vt,R L SL,--lef $(spares_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(spares_platform)/lef/fakeram_256x64.lef
spare_lefs_pmem := --lef $(or $(SPARE_BANK_LEF),build/pmem_bank/final/views/pmem_bank.lef)

# Limits
# Spare area between 1.75% and 2.25% of the level's standard-cell area
# (fill, decap, taps and macros aside), and every logic cell within 30 um
# (Manhattan, cell centre to cluster centre) of a complete cluster.
SPARE_SHARE := 1.75 2.25
SPARE_REACH := 30
SPARE_CHECK ?= python3 scripts/spare_check.py
spare_check = $(SPARE_CHECK) --share $(SPARE_SHARE) --reach $(SPARE_REACH)

# Layout of each level
# The final DEF, or another one given on the command line (SPARE_DEF_pmem,
# SPARE_DEF_pmem_bank). It is no make prerequisite of the check, so that a
# report never starts the flow.
spare_def = $(or $(SPARE_DEF_$(1)),build/$(1)/final/final.def)

# Placed layout whose spares the final one must keep as they are
spare_start = $(or $(SPARE_START_$(1)),build/$(1)/place/place.def)

# Check and spare list of one level
# The list is removed first, so that a check that can't run leaves none.
spare-check-pmem_bank spare-check-pmem: spare-check-%:
	@mkdir -p $(spares_dir)
	@rm -f $(spares_dir)/$*_spares.csv
	$(spare_check) --def $(call spare_def,$*) --start $(call spare_start,$*) --config flow/$*/config.mk $(spare_lefs) $(spare_lefs_$*) \
	  --csv $(spares_dir)/$*_spares.csv > $(spares_dir)/$*.txt 2>&1 || { cat $(spares_dir)/$*.txt; exit 1; }
	@cat $(spares_dir)/$*.txt
spare-check: spare-check-pmem_bank spare-check-pmem

# Self-test on layouts written by tests/cases/spares/layout.py
# The good layout must pass. Without the register of cluster 1 that cluster
# is incomplete and the far cells lie beyond the reach of cluster 0, so the
# check must fail with status 1. A layout cut short must fail with status 2
# (unable to run).
spares_cases := tests/cases/spares
spares_selftest := $(spares_dir)/selftest

# A layout whose register of cluster 0 stands one site east of where the
# good layout put it must fail against that layout as its start.
# $(1): case, $(2): command that writes its layout, $(3): expected status,
# $(4): line that the log must hold
define spare_check_expect
	@mkdir -p $(spares_selftest)
	@$(2) > $(spares_selftest)/$(1).def
	@python3 $(spares_cases)/layout.py > $(spares_selftest)/start.def
	@status=0; $(spare_check) --def $(spares_selftest)/$(1).def --start $(spares_selftest)/start.def \
	  --config $(spares_cases)/config.mk $(spare_lefs) \
	  --csv $(spares_selftest)/$(1).csv > $(spares_selftest)/$(1).log 2>&1 || status=$$?; \
	if [ $$status = $(3) ] && grep -qF -- '$(4)' $(spares_selftest)/$(1).log; then \
	  echo "spare check, $(1): status $$status as expected"; \
	else \
	  cat $(spares_selftest)/$(1).log; \
	  echo "spare check, $(1): status $$status, expected $(3) with '$(4)'"; exit 1; \
	fi
endef

spare-check-selftest:
	$(call spare_check_expect,good,python3 $(spares_cases)/layout.py,0,PASS)
	$(call spare_check_expect,no_register,python3 $(spares_cases)/layout.py --drop spare_1_dffhqn_1,1,FAIL reach: 65 logic cells lie over 30 um from a complete cluster)
	$(call spare_check_expect,moved,python3 $(spares_cases)/layout.py --shift spare_0_dffhqn_1,1,FAIL unchanged: 1 spares were removed)
	$(call spare_check_expect,cut_short,python3 $(spares_cases)/layout.py | head -n -1,2,CANNOT RUN: $(spares_selftest)/cut_short.def: no END DESIGN)

.PHONY: spare-check spare-check-pmem_bank spare-check-pmem spare-check-selftest

# Pictures with the spare cells highlighted
# Drawn by the open tool as the other layout pictures, with the routing
# hidden, then cut to 32 colours.
define spare_image
$(spares_dir)/$(1)_layout.png: $(call spare_def,$(1)) flow/common/save_image_spares.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(ROOT)/flow/$(1)/config.mk WORK_HOME=$$(ROOT)/$(spares_dir)/orfs/$(1) \
	  $$(call orfs_settings,$(1)) run RUN_SCRIPT=$$(ROOT)/flow/common/save_image_spares.tcl \
	  RUN_LOG_NAME_STEM=image_spares DEF_FILE=$$(abspath $$<) IMAGE=$$(abspath $$@) \
	  IMAGE_WIDTH=$$(image_width_$(1)) > $(spares_dir)/$(1)_image.log 2>&1 || { tail -20 $(spares_dir)/$(1)_image.log; exit 1; }
endef
$(foreach level,pmem_bank pmem,$(eval $(call spare_image,$(level))))
doc/images/%_spares.png: $(spares_dir)/%_layout.png
	convert $< -colors 32 -strip PNG8:$@
images-spares: doc/images/pmem_bank_spares.png doc/images/pmem_spares.png
.PHONY: images-spares
