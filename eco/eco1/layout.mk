# ECO 1 on the routed top of release 1.2: ERROR_CMD at 0x014
# Read by the project Makefile after flow/stages.mk, whose stamps, settings
# and ORFS calls it shares. The start is the top's final database as the
# 1.2 flow builds it. The ECO's databases stand in the top's ORFS results
# under the flow variant eco1, one for each step.

ECO1 := $(BUILD)/pmem_eco1
eco1_results := $(BUILD)/pmem/orfs/results/asap7/pmem/eco1
eco1_start := $(call results,pmem)/6_final.odb
orfs_eco1 = $(call orfs_post,pmem) FLOW_VARIANT=eco1

# Synthesis of the patched RTL with the settings of release 1.2
# Sign-off's equivalence check compares the ECO's final netlist with it.
eco1_rtl := $(addprefix $(BUILD)/eco1/src/,$(rtl_pmem))
$(ECO1)/synth/inputs.sha: $(BUILD)/eco1/design.json $(bank_views)/pmem_bank_SS.lib FORCE
	$(call write_stamp,$(eco1_rtl) $(sdc_pmem) $(macro_libs_pmem) $(macro_lefs_pmem) tools/synth.tcl tools/tools.mk \
	  $(call config_part,pmem,Synthesis),$(blackboxes_pmem) $(call orfs_settings,pmem))

$(ECO1)/synth/synth.v: $(ECO1)/synth/inputs.sha
	@echo "synthesis of the patched RTL"
	env DESIGN=pmem RTL_FILES='$(eco1_rtl)' SDC_FILE=$(sdc_pmem) SYNTH_DIR=$(@D) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS='$(macro_libs_pmem)' \
	  MACRO_LEFS='$(macro_lefs_pmem)' BLACKBOXES='$(blackboxes_pmem)' \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Netlist patch, placement of the new cells, routing, antennas and fill
eco1_route_scripts := eco/eco1/netlist.tcl eco/eco1/route.tcl
$(ECO1)/route/inputs.sha: $(BUILD)/pmem/final/final.def FORCE
	$(call write_stamp,$(eco1_start) $(eco1_route_scripts) $(call post_part,pmem,Corners|Routing),$(call post_settings,pmem))

$(ECO1)/route/route.def: $(ECO1)/route/inputs.sha
	@echo "ECO 1: patch and routing"
	@mkdir -p $(eco1_results)
	rm -f $(@D)/route.*
	$(orfs_eco1) run RUN_SCRIPT=$(ROOT)/eco/eco1/route.tcl RUN_LOG_NAME_STEM=eco1_route \
	  ECO_START_ODB=$(eco1_start) ECO_NETLIST_TCL=$(ROOT)/eco/eco1/netlist.tcl \
	  ECO_NETLIST_ODB=$(eco1_results)/eco1_1_netlist.odb ECO_RESULT_ODB=$(eco1_results)/eco1_2_route.odb \
	  ECO_DIR=$(@D) > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	grep -E "ECO-01|DRT-0199|Number of violations" $(@D)/flow.log | tail -12
	$(call corner_report_eco1,route,eco1_2_route.odb,extracted)

# Report of an ECO database at both corners
# $(1): stage, $(2): database, $(3): placement or extracted
define corner_report_eco1
	$(orfs_eco1) run RUN_SCRIPT=$(ROOT)/flow/common/corner_report.tcl \
	  RUN_LOG_NAME_STEM=eco1_report_$(1) STAGE=$(1) STAGE_ODB=$(2) STAGE_DIR=$(@D) STAGE_PARASITICS=$(3) \
	  > $(@D)/report.log 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	cat $(@D)/summary.txt
endef

# Timing repair of the new paths on sign-off's extraction of the routed ECO
# The extraction is a run of the sign-off command with that check alone,
# which must name the routed ECO's layout.
eco1_parasitics := $(ECO1)/timing/extraction/parasitics
ECO1_HOLD_CELL := BUFx2_ASAP7_75t_R
# Sign-off reads the patched copy as the configuration's design, so the
# copy must exist before either extraction.
$(eco1_parasitics)/SS.spef: $(ECO1)/route/route.def | $(BUILD)/eco1/design.json
	rm -rf $(ECO1)/timing/extraction
	@mkdir -p $(ECO1)/timing
	$(SIGNOFF) run signoff/pmem_eco1.toml -j $(THREADS) -D routed_def=$(patsubst $(ROOT)/%,%,$(ECO1))/route/route.def --only parasitics \
	  --out $(ECO1)/timing/extraction > $(ECO1)/timing/extraction.log 2>&1 || { tail -20 $(ECO1)/timing/extraction.log; exit 1; }
	test -s $(eco1_parasitics)/SS.spef && test -s $(eco1_parasitics)/FF.spef
	grep -q '"build/pmem_eco1/route/route.def"' $(ECO1)/timing/extraction/report.json || { echo "the extraction did not read the routed ECO"; exit 1; }

$(ECO1)/timing/inputs.sha: $(eco1_parasitics)/SS.spef FORCE
	$(call write_stamp,$(eco1_results)/eco1_2_route.odb $(ECO1)/route/start_cells.txt $(ECO1)/route/new_nets.txt \
	  $(eco1_parasitics)/SS.spef $(sdc_pmem) $(post_libs_pmem) eco/eco1/timing.tcl $(call post_part,pmem,Corners|Routing),$(call post_settings,pmem) $(ECO1_HOLD_CELL))

$(ECO1)/timing/timing.def: $(ECO1)/timing/inputs.sha
	@echo "ECO 1: timing"
	rm -f $(@D)/timing.*
	$(orfs_eco1) run RUN_SCRIPT=$(ROOT)/eco/eco1/timing.tcl RUN_LOG_NAME_STEM=eco1_timing \
	  ECO_SOURCE_ODB=eco1_2_route.odb ECO_RESULT_ODB=5_route.odb \
	  ECO_SPEF_SLOW=$(eco1_parasitics)/SS.spef ECO_SPEF_FAST=$(eco1_parasitics)/FF.spef \
	  ECO_START_CELLS=$(ECO1)/route/start_cells.txt ECO_NEW_NETS=$(ECO1)/route/new_nets.txt ECO_HOLD_CELL=$(ECO1_HOLD_CELL) \
	  ECO_DIR=$(@D) > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	cp $(call results,pmem)/5_route.sdc $(eco1_results)/5_route.sdc
	grep -E "ECO-012|DRT-0199|Number of violations" $(@D)/flow.log | tail -8
	$(call corner_report_eco1,timing,5_route.odb,extracted)

# Final database, extraction, GDS and report, as for the levels
$(ECO1)/final/inputs.sha: $(ECO1)/timing/timing.def FORCE
	$(call write_stamp,$(eco1_results)/5_route.odb $(sdc_pmem) $(post_libs_pmem) $(post_scripts) \
	  $(call post_part,pmem,Corners|Finishing),$(call post_settings,pmem))

$(ECO1)/final/final.def: $(ECO1)/final/inputs.sha | $(BUILD)/eco1/design.json
	@echo "ECO 1: finishing"
	rm -f $(@D)/final.*
	$(orfs_eco1) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	cp $(eco1_results)/6_final.gds $(@D)/final.gds
	cp $(eco1_results)/6_final.v $(@D)/final.v
	cp $(eco1_results)/6_final.sdc $(@D)/final.sdc
	cp $(eco1_results)/6_final.def $(@D)/final.def
	$(SIGNOFF) run signoff/pmem_eco1.toml -j $(THREADS) -D routed_def=$(patsubst $(ROOT)/%,%,$(ECO1))/final/final.def \
	  --only parasitics --out $(@D)/extraction > $(@D)/extraction.log 2>&1 || { tail -20 $(@D)/extraction.log; exit 1; }
	grep -q '"build/pmem_eco1/final/final.def"' $(@D)/extraction/report.json || { echo "the extraction did not read the final ECO"; exit 1; }
	cmp -s $(@D)/extraction/parasitics/SS.spef $(@D)/extraction/parasitics/FF.spef || { echo "sign-off's slow and fast extractions differ"; exit 1; }
	cp $(@D)/extraction/parasitics/SS.spef $(@D)/final.spef
	$(call corner_report_eco1,final,6_final.odb,extracted)
$(ECO1)/final/final.gds: $(ECO1)/final/final.def

# Layout pictures of the ECO'd top: the whole top, and the west end of the
# band where the new cells stand
eco1_image = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/pmem/config.mk WORK_HOME=$(BUILD)/pmem/orfs \
  $(call orfs_settings,pmem) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl \
  RUN_LOG_NAME_STEM=image_eco1_$(1) DEF_FILE=$(ECO1)/final/final.def IMAGE=$(ECO1)/final/$(1).png
ECO1_WEST_END := 0 105 130 165
$(ECO1)/final/layout.png: $(ECO1)/final/final.def flow/common/save_image.tcl
	$(call eco1_image,layout) IMAGE_WIDTH=$(image_width_pmem) > $(@D)/image.log 2>&1
$(ECO1)/final/west_end.png: $(ECO1)/final/final.def flow/common/save_image.tcl
	$(call eco1_image,west_end) IMAGE_WIDTH=1800 IMAGE_AREA='$(ECO1_WEST_END)' IMAGE_CELLS=1 > $(@D)/image_west_end.log 2>&1
doc/images/pmem_eco1_%.png: $(ECO1)/final/%.png
	convert $< -colors 32 -strip PNG8:$@
images-eco1: doc/images/pmem_eco1_layout.png doc/images/pmem_eco1_west_end.png
.PHONY: images-eco1

eco1-synth: $(ECO1)/synth/synth.v
eco1-route: $(ECO1)/route/route.def
eco1-timing: $(ECO1)/timing/timing.def
eco1-final: $(ECO1)/final/final.def
.PHONY: eco1-synth eco1-route eco1-timing eco1-final
