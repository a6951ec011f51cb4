# Hand-off views of both levels, and the sign-off of the whole design
# Read by the project Makefile after flow/stages.mk, whose rules and
# variables it uses.

HANDOFF := $(BUILD)/handoff
handoff_corners := SS:WC TT:TC FF:BC
handoff_modes := func shift
corner_of = $(word 1,$(subst :, ,$(1)))
flow_corner_of = $(word 2,$(subst :, ,$(1)))

# Views of the routed top
# Written like the bank's, one corner a session. The top's settings name the
# bank's slow view, so each session gets the bank's view of its own corner.
top_views := $(BUILD)/pmem/final/views
define top_view
$(top_views)/pmem_$(1).lib: $(BUILD)/pmem/final/final.def flow/common/final_views.tcl $(routed_bank_views)/pmem_bank_$(1).lib
	@mkdir -p $$(@D)
	$$(call orfs_post,pmem) ADDITIONAL_LIBS='$(routed_bank_views)/pmem_bank_$(1).lib $(sram_lib)' \
	  run RUN_SCRIPT=$(ROOT)/flow/common/final_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(1) CORNERS= CORNER=$(2) VIEW_CORNER=$(1) VIEW_DIR=$$(@D) \
	  VIEW_SPEF=$(BUILD)/pmem/final/final.spef \
	  > $$(@D)/views_$(1).log 2>&1 || { tail -30 $$(@D)/views_$(1).log; exit 1; }
	test -s $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call top_view,$(call corner_of,$(corner)),$(call flow_corner_of,$(corner)))))
$(top_views)/pmem.lef: $(top_views)/pmem_SS.lib

views-final-pmem: $(foreach corner,SS TT FF,$(top_views)/pmem_$(corner).lib)
.PHONY: views-final-pmem

# Constraints of each mode on the routed level
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(BUILD)/$(1)/final/final.def constraints/$(1).$(2).sdc flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	$$(call orfs_post,$(1)) run RUN_SCRIPT=$(ROOT)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(2) CORNERS= CORNER=WC \
	  MODE_SDC=$(ROOT)/constraints/$(1).$(2).sdc MODE_SPEF=$(BUILD)/$(1)/final/final.spef MODE_SDC_OUT=$$@ \
	  > $(HANDOFF)/logs/$(1).$(2).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1).$(2).log; exit 1; }
	test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Layout, netlist, parasitics and views of each level
# ASAP7 has one set of extraction rules, so the final extraction serves
# every corner and the three SPEF files are links to one.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/final.def
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/final.v $$@

$(HANDOFF)/$(1)/$(1)_SS.spef: $(BUILD)/$(1)/final/final.def
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/final.spef $$@
$(HANDOFF)/$(1)/$(1)_TT.spef $(HANDOFF)/$(1)/$(1)_FF.spef: $(HANDOFF)/$(1)/$(1)_SS.spef
	ln -f $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/final/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

handoff_files = $(1).gds $(1).lef $(1).v \
  $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc)
handoff_files_pmem_bank := $(call handoff_files,pmem_bank)
handoff_files_pmem := $(call handoff_files,pmem) south_pin_order.csv south_pin_order.rst bank_mapping.rst

# South-edge pin order and bank mapping for the butterfly array
$(HANDOFF)/pmem/south_pin_order.csv $(HANDOFF)/pmem/south_pin_order.rst &: $(BUILD)/pmem/final/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --csv $(@D)/south_pin_order.csv --rst $(@D)/south_pin_order.rst

$(HANDOFF)/pmem/bank_mapping.rst: model/pmem_model.py
	@mkdir -p $(@D)
	python3 model/pmem_model.py mapping-doc --output $@

# Committed copies, which sign-off compares with each build's ([[rebuilt]])
pin-order-doc: $(HANDOFF)/pmem/south_pin_order.csv
	cp $(HANDOFF)/pmem/south_pin_order.csv $(HANDOFF)/pmem/south_pin_order.rst doc/
.PHONY: pin-order-doc

# Manifest of each level: the commit, every source file changed or added
# since, and the checksum of every file
define handoff_manifest
$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(handoff_files_$(1))) FORCE
	{ echo "# $(1) hand-off from commit $$$$(git rev-parse HEAD)"; \
	  git status --porcelain | sed 's/^/# changed since then: /'; \
	  cd $$(@D) && sha256sum $(handoff_files_$(1)); } > $$@.new
	mv $$@.new $$@
	@echo "hand-off of $(1) in $$(@D)"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_manifest,$(level))))

$(foreach level,$(LEVELS),$(eval handoff-$(level): $(HANDOFF)/$(level)/manifest.txt))
handoff: $(addprefix handoff-,$(LEVELS))
.PHONY: handoff $(addprefix handoff-,$(LEVELS))

# Hand-off from the routed databases as they stand
# An empty rule for each level's final DEF takes the place of the stage
# chain, so make redoes no stage but still rewrites any view older than its
# database.
ifdef ROUTED_AS_BUILT
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final/final.def: ;))
endif
handoff-routed $(addprefix handoff-routed-,$(LEVELS)):
	$(MAKE) --no-print-directory $(patsubst handoff-routed%,handoff%,$@) ROUTED_AS_BUILT=1
.PHONY: handoff-routed $(addprefix handoff-routed-,$(LEVELS))

# Sign-off of the whole design
# The levels are built in order, since the top's clock tree reads the routed
# bank's views. The sign-off runs and the own checks then go one at a time,
# the bank before the top and both before the checks that read their
# outputs, and all of them run even when an earlier one fails.
signoff_checks := own-checks scan-sim four-state

signoff:
	$(MAKE) --no-print-directory final-pmem_bank views-final-pmem_bank
	$(MAKE) --no-print-directory final-pmem views-final-pmem $(BUILD)/pmem/floorplan/bumps.toml
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j1 -k $(addprefix signoff-,$(LEVELS)) $(signoff_checks) signoff-verdicts

$(addprefix signoff-,$(LEVELS)):
	$(SIGNOFF) run signoff/$(patsubst signoff-%,%,$@).toml -j $(THREADS)

# A level that ends OPEN has every failure in signoff/pending and exits 0,
# so the design is signed off only where both say PASS.
signoff-verdicts:
	@for level in $(LEVELS); do \
	  python3 -c 'import json, sys; print("sign-off of", sys.argv[2] + ":", json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$level/report.json $$level; \
	done
.PHONY: signoff $(addprefix signoff-,$(LEVELS)) signoff-verdicts
