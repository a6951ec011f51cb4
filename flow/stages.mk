# Stages after placement: clock tree, routing, finishing and the final views
# Read by the project Makefile, whose stamps, settings and ORFS call it
# shares. Each level has its own settings in flow/LEVEL/post_place.mk.

include tools/stages.mk

POST_LEVELS := pmem_bank pmem
PARTITIONS := pmem_bank

# Views that the stages after placement time each level with
# The top reads the routed bank's views as plain files, so a top run never
# redoes the bank. views-final-pmem_bank writes them.
routed_bank_views := $(BUILD)/pmem_bank/final/views
# Budget views of the routed bank
# The top's stages time the banks by these at SS and FF, so that its repair
# keeps every placement within the partition budgets. The bank pins see a
# clock slew of about 20 ps from the column taps (top run 11), and the hold
# arcs leave out the top's hold margin (HOLD_SLACK_MARGIN, 5 ps), which its
# checks add again. The rule reads the margin from this file.
budget_bank_views := $(BUILD)/pmem_bank/final/budget
budget_libs := $(budget_bank_views)/pmem_bank_SS.lib $(budget_bank_views)/pmem_bank_FF.lib
BUDGET_CLOCK_SLEW := 20
BUDGET_HOLD_MARGIN := 5
$(budget_bank_views)/pmem_bank_%.lib: $(routed_bank_views)/pmem_bank_%.lib flow/common/budget_view.py \
  signoff/pmem_bank.toml signoff/pmem_bank.limits.toml flow/stages.mk
	@mkdir -p $(@D)
	python3 flow/common/budget_view.py --view $< --out $@ --config signoff/pmem_bank.toml \
	  --limits signoff/pmem_bank.limits.toml --clock-slew $(BUDGET_CLOCK_SLEW) --hold-margin $(BUDGET_HOLD_MARGIN)

# Hold views of the routed bank
# A view has one arc for each output, so the top's hold checks read the
# budget views' outputs at the latest time the budget allows, and no repair
# held the outputs to their earliest time: their margins (+20 ps and more in
# release 1.3, -5.9 ps on the first 2.0 layout) came from placement alone
# (runs/pmem_2_0.rst). These views give every
# output arc the bank's mean clock insertion behind its pin (BANK_CLOCK_LATE
# at SS, BANK_CLOCK_EARLY at FF, flow/pmem/post_place.mk) plus the hold
# uncertainty less the budget's earliest output time, whatever the load, as
# flat timing judges the budgets. The top's timing ECO reads them as the
# minimum libraries of its corners.
hold_libs := $(budget_bank_views)/pmem_bank_SS_hold.lib $(budget_bank_views)/pmem_bank_FF_hold.lib
bank_insertion = $(shell awk '$$1 == "export" && $$2 == "$(1)" {print $$4}' flow/pmem/post_place.mk)
bank_insertion_SS = $(call bank_insertion,BANK_CLOCK_LATE)
bank_insertion_FF = $(call bank_insertion,BANK_CLOCK_EARLY)
$(budget_bank_views)/pmem_bank_%_hold.lib: $(routed_bank_views)/pmem_bank_%.lib flow/common/budget_view.py \
  signoff/pmem_bank.toml signoff/pmem_bank.limits.toml flow/pmem/post_place.mk flow/stages.mk
	@mkdir -p $(@D)
	test -n "$(bank_insertion_$*)"
	python3 flow/common/budget_view.py --view $< --out $@ --config signoff/pmem_bank.toml \
	  --limits signoff/pmem_bank.limits.toml --clock-slew $(BUDGET_CLOCK_SLEW) --hold-margin $(BUDGET_HOLD_MARGIN) \
	  --outputs hold --insertion $(bank_insertion_$*)
eco_libs_pmem := $(hold_libs)

post_libs_pmem_bank := $(macro_libs_pmem_bank)
post_libs_pmem := $(sram_lib) $(addprefix $(routed_bank_views)/,pmem_bank.lef pmem_bank_SS.lib pmem_bank_TT.lib pmem_bank_FF.lib) \
  $(budget_libs)


orfs_post = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/post_place.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  $(call orfs_settings,$(1)) CONSTRAINTS_SDC=$(sdc_$(1)) $(FLOW_TOOLS) $(post_tools)
post_settings = $(call orfs_settings,$(1)) $(post_tools)
post_tools = $(POST_PLACE_TOOLS)$(if $(POST_PLACE_TOOLS_$(1)), $(POST_PLACE_TOOLS_$(1)))

# Settings of one stage: the lines of post_place.mk under its heading
post_part = <(awk 'BEGIN {keep = 1} /^\# [A-Za-z]+$$/ {keep = ($$0 ~ /^\# ($(2))$$/)} keep' flow/$(1)/post_place.mk)

post_scripts := flow/common/corner_report.tcl flow/common/hold_prune.tcl
cts_scripts := flow/common/cts.tcl flow/common/output_buffers.tcl flow/common/post_cts.tcl $(post_scripts)

# Report of a saved database at both corners
# $(1): level, $(2): stage, $(3): database, $(4): placement or extracted
define corner_report
	$(call orfs_post,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/corner_report.tcl \
	  RUN_LOG_NAME_STEM=report_$(2) STAGE=$(2) STAGE_ODB=$(3) STAGE_DIR=$(@D) STAGE_PARASITICS=$(4) \
	  > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	cat $(@D)/summary.txt
endef

# Clock tree and timing repair at both corners
$(BUILD)/%/cts/inputs.sha: $(BUILD)/%/place/place.def FORCE
	$(call write_stamp,$(call results,$*)/3_place.odb $(sdc_$*) $(post_libs_$*) $(cts_scripts) $(level_scripts_$*) \
	  $(call post_part,$*,Corners|Clock),$(call post_settings,$*))

$(BUILD)/%/cts/cts.def: $(BUILD)/%/cts/inputs.sha
	@echo "clock tree of $*"
	rm -f $(@D)/cts.def $(@D)/cts.v
	$(call orfs_post,$*) do-cts > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call corner_report,$*,cts,4_cts.odb,placement)

# Global and detailed routing, antenna repair and fill
$(BUILD)/%/route/inputs.sha: $(BUILD)/%/cts/cts.def FORCE
	$(call write_stamp,$(call results,$*)/4_cts.odb $(sdc_$*) $(post_libs_$*) $(post_scripts) $(level_scripts_$*) \
	  $(call post_part,$*,Corners|Routing),$(call post_settings,$*))

$(BUILD)/%/route/route.def: $(BUILD)/%/route/inputs.sha
	@echo "routing of $*"
	rm -f $(@D)/route.def $(@D)/route.v $(@D)/route.spef
	$(call orfs_post,$*) do-route > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	cp $(call results,$*)/5_route.odb $(call results,$*)/5_route_routed.odb
	$(call corner_report,$*,route,5_route.odb,extracted)

# Timing ECO of the routed database
# Levels named in ECO_LEVELS pass through it on their way to finishing. It
# reads the routed stage's own copy, so that it can be run again.
# A level's own scripts of the ECO alone (eco_level_scripts_LEVEL) count
# for no earlier stage.
ECO_LEVELS := pmem_bank pmem
eco_scripts := flow/common/eco.tcl flow/common/route_reserve.tcl
eco_level_scripts_pmem := flow/pmem/column_trim.tcl
$(BUILD)/%/eco/inputs.sha: $(BUILD)/%/route/route.def FORCE
	$(call write_stamp,$(call results,$*)/5_route_routed.odb $(BUILD)/$*/route/route.spef $(sdc_$*) $(post_libs_$*) \
	  $(eco_scripts) $(eco_libs_$*) signoff/$*.toml $(level_scripts_$*) $(eco_level_scripts_$*) $(call post_part,$*,Corners|Routing),$(call post_settings,$*))

# The repair times the routed layout on sign-off's own extraction of it, a
# run of the sign-off command with that check alone, in a folder of its own.
# The layout is named by a path from the project's root, as every path of
# the configuration is, and the run's report must name it.
# The flow's extraction gives long wires finer segments, and timed some
# paths up to 19 ps faster than sign-off does.
eco_parasitics = $(BUILD)/$(1)/eco/extraction/parasitics
$(BUILD)/%/eco/eco.def: $(BUILD)/%/eco/inputs.sha
	@echo "timing ECO of $*"
	rm -f $(@D)/eco.*
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) -D routed_def=$(patsubst $(ROOT)/%,%,$(BUILD))/$*/route/route.def --only parasitics \
	  --out $(@D)/extraction > $(@D)/extraction.log 2>&1 || { tail -20 $(@D)/extraction.log; exit 1; }
	test -s $(call eco_parasitics,$*)/SS.spef && test -s $(call eco_parasitics,$*)/FF.spef
	grep -q '"build/$*/route/route.def"' $(@D)/extraction/report.json || { echo "the extraction did not read the routed stage's layout"; exit 1; }
	$(call orfs_post,$*) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_ODB=5_route_routed.odb ECO_RESULT_ODB=5_route.odb ECO_SPEF=$(BUILD)/$*/route/route.spef \
	  ECO_SPEF_SLOW=$(call eco_parasitics,$*)/SS.spef ECO_SPEF_FAST=$(call eco_parasitics,$*)/FF.spef \
	  ECO_DIR=$(@D) > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	grep -E "FLW-0950|DRT-0199|Number of violations" $(@D)/flow.log | tail -3
	$(call corner_report,$*,eco,5_route.odb,extracted)

# Final database, extraction, GDS and report
# The report, the views, the hand-off and the project's own timing checks
# read sign-off's extraction of the final layout (final.spef), like the
# timing ECO, once for each corner; the flow's own stays in ORFS's results.
# Sign-off extracts once for all corners, so its slow and fast files agree.
final_source = $(if $(filter $(1),$(ECO_LEVELS)),eco/eco.def,route/route.def)
.SECONDEXPANSION:
$(BUILD)/%/final/inputs.sha: $(BUILD)/%/$$(call final_source,$$*) FORCE
	$(call write_stamp,$(call results,$*)/5_route.odb $(sdc_$*) $(post_libs_$*) $(post_scripts) signoff/$*.toml \
	  $(level_scripts_$*) $(call post_part,$*,Corners|Finishing),$(call post_settings,$*))

$(BUILD)/%/final/final.def: $(BUILD)/%/final/inputs.sha
	@echo "finishing of $*"
	rm -f $(@D)/final.*
	$(call orfs_post,$*) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	cp $(call results,$*)/6_final.gds $(@D)/final.gds
	cp $(call results,$*)/6_final.v $(@D)/final.v
	cp $(call results,$*)/6_final.sdc $(@D)/final.sdc
	cp $(call results,$*)/6_final.def $(@D)/final.def
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) -D routed_def=$(patsubst $(ROOT)/%,%,$(BUILD))/$*/final/final.def \
	  --only parasitics --out $(@D)/extraction > $(@D)/extraction.log 2>&1 || { tail -20 $(@D)/extraction.log; exit 1; }
	grep -q '"build/$*/final/final.def"' $(@D)/extraction/report.json || { echo "the extraction did not read the final layout"; exit 1; }
	cmp -s $(@D)/extraction/parasitics/SS.spef $(@D)/extraction/parasitics/FF.spef || { echo "sign-off's slow and fast extractions differ"; exit 1; }
	cp $(@D)/extraction/parasitics/SS.spef $(@D)/final.spef
	$(call corner_report,$*,final,6_final.odb,extracted)
$(BUILD)/%/final/final.gds: $(BUILD)/%/final/final.def

# Abstract and timing views of the routed level
# One session a corner, each with that corner's libraries alone.
view_corners := SS:WC TT:TC FF:BC
view_scripts := flow/common/final_views.tcl flow/common/view_signals.tcl flow/common/view_latency.tcl
define final_view
$(BUILD)/$(1)/final/views/$(1)_$(2).lib: $(BUILD)/$(1)/final/final.def $(view_scripts)
	@mkdir -p $$(@D)
	$$(call orfs_post,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/final_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(2) CORNERS= CORNER=$(3) VIEW_CORNER=$(2) VIEW_DIR=$$(@D) \
	  VIEW_SPEF=$(BUILD)/$(1)/final/final.spef \
	  > $$(@D)/views_$(2).log 2>&1 || { tail -30 $$(@D)/views_$(2).log; exit 1; }
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(view_corners),\
  $(eval $(call final_view,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))))
$(foreach level,$(PARTITIONS),$(eval $(BUILD)/$(level)/final/views/$(level).lef: $(BUILD)/$(level)/final/views/$(level)_SS.lib))

# Layout picture of the routed level
$(BUILD)/%/final/layout.png: $(BUILD)/%/final/final.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/$*/config.mk WORK_HOME=$(BUILD)/$*/orfs \
	  $(call orfs_settings,$*) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=image_final DEF_FILE=$< IMAGE=$@ \
	  IMAGE_WIDTH=$(image_width_$*) > $(@D)/image.log 2>&1

# Picture for the documents, cut to 32 colours
doc/images/%_final.png: $(BUILD)/%/final/layout.png
	convert $< -colors 32 -strip PNG8:$@

# Levels and stages by name
$(foreach level,$(POST_LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts/cts.def))
$(foreach level,$(POST_LEVELS),$(eval route-$(level): $(BUILD)/$(level)/route/route.def))
$(foreach level,$(ECO_LEVELS),$(eval eco-$(level): $(BUILD)/$(level)/eco/eco.def))
$(foreach level,$(POST_LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final/final.def))
$(foreach level,$(PARTITIONS),$(eval views-final-$(level): \
  $(foreach corner,SS TT FF,$(BUILD)/$(level)/final/views/$(level)_$(corner).lib)))
$(foreach level,$(POST_LEVELS),$(eval image-final-$(level): $(BUILD)/$(level)/final/layout.png))
.PHONY: $(foreach stage,cts route final image-final,$(addprefix $(stage)-,$(POST_LEVELS))) $(addprefix eco-,$(ECO_LEVELS))
.PHONY: $(addprefix views-final-,$(PARTITIONS))

# Top level
# Its stages time the banks by their routed views, which must exist first.
# The budget views reach the top's stamps as an order-only prerequisite and
# through the stamps' content. As plain prerequisites of those stamps they
# made make redo the top from its clock tree in the hand-off, with no input
# changed.
level_scripts_pmem := flow/pmem/clock_trunk.tcl flow/pmem/clock_balance.tcl flow/common/cts_blocks.tcl flow/common/upper_rc.tcl flow/common/route_reserve.tcl tools/global_route.tcl
$(BUILD)/pmem/cts/inputs.sha: | routed-bank-views
routed-bank-views: $(budget_libs) $(hold_libs)
	@for file in $(post_libs_pmem); do \
	  test -f $$file || { echo "missing $$file: make views-final-pmem_bank"; exit 1; }; done
.PHONY: routed-bank-views

# Supply bumps and the drop estimate at the floorplan
# The bump plan follows the M9 straps of the floorplan. Sign-off reads the
# committed copy, signoff/pmem.bumps.toml, and compares it with this one.
$(BUILD)/pmem/floorplan/bumps.toml: $(BUILD)/pmem/floorplan/floorplan.def flow/pmem/bumps.py
	python3 flow/pmem/bumps.py --def $< --toml $@ --tcl $(@D)/bumps.tcl
$(BUILD)/pmem/floorplan/ir_estimate.log: $(BUILD)/pmem/floorplan/bumps.toml flow/pmem/ir_estimate.tcl
	$(call orfs,pmem) run RUN_SCRIPT=$(ROOT)/flow/pmem/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  ESTIMATE_ODB=2_floorplan.odb ESTIMATE_DIR=$(@D) BUMP_POINTS=$(@D)/bumps.tcl BANK_MW=$(BANK_MW) \
	  > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv $@.new $@
	grep -E "^Net|^Percentage drop" $@
bumps: $(BUILD)/pmem/floorplan/bumps.toml
	cp $< signoff/pmem.bumps.toml
ir-estimate-pmem: $(BUILD)/pmem/floorplan/ir_estimate.log
.PHONY: bumps ir-estimate-pmem

# Power of one bank in the estimate, from the bank's own sign-off run (bank run 6)
BANK_MW := 28.8

image-final-pmem: doc/images/pmem_final.png
