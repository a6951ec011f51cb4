# Cell classes of the routed levels

cell_classes_dir := build/checks/cell_classes
cell_classes_platform := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
cell_classes_lefs := $(foreach vt,R L SL,--lef $(cell_classes_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(cell_classes_platform)/lef/fakeram_256x64.lef
cell_classes = python3 scripts/cell_classes.py

# Inputs of each level
# The top is the delivered one, counted against its own synthesis. The
# layout and netlist can be given on the command line (CELL_CLASSES_DEF,
# CELL_CLASSES_NETLIST) to read a saved run. Neither is a make prerequisite,
# so that a report never starts the flow.
cell_classes_layout_pmem := $(DELIVERED_TOP)
cell_classes_layout_pmem_bank := pmem_bank
cell_classes_netlist_pmem := build/pmem/synth/synth.v
cell_classes_netlist_pmem_bank := build/pmem_bank/synth/synth.v
cell_classes_inputs = --def $(or $(CELL_CLASSES_DEF),build/$(cell_classes_layout_$(1))/final/final.def) \
  --netlist $(or $(CELL_CLASSES_NETLIST),$(cell_classes_netlist_$(1))) \
  --flow-summary $(or $(CELL_CLASSES_SUMMARY),build/$(cell_classes_layout_$(1))/final/summary.txt) $(cell_classes_lefs)
cell_classes_extra_pmem := --lef $(or $(CELL_CLASSES_BANK_LEF),build/pmem_bank/final/views/pmem_bank.lef) \
  --clock clk --clock pclk
cell_classes_extra_pmem_bank := --clock clk

cell-classes-pmem cell-classes-pmem_bank: cell-classes-%:
	@mkdir -p $(cell_classes_dir)
	$(cell_classes) $(call cell_classes_inputs,$*) $(cell_classes_extra_$*) \
	  --out $(cell_classes_dir) > $(cell_classes_dir)/$*.log 2>&1 || { cat $(cell_classes_dir)/$*.log; exit 1; }
	@cat $(cell_classes_dir)/$*.log

# Self-test on the small layouts in tests/cases/cell_classes
# The good layout must pass. The one with a cell of no known kind must fail
# with status 1 and list the cell, and the one cut short must fail with
# status 2 (unable to run).
cell_classes_cases := tests/cases/cell_classes
cell_classes_selftest := $(cell_classes_dir)/selftest
cell_classes_case = $(cell_classes) --def $(cell_classes_cases)/$(1).def --netlist $(cell_classes_cases)/tiny.v \
  --flow-summary $(cell_classes_cases)/good.summary $(cell_classes_lefs)

# $(1): case, $(2): expected status, $(3): line that the log must hold
define cell_classes_expect
	@mkdir -p $(cell_classes_selftest)
	@status=0; $(call cell_classes_case,$(1)) > $(cell_classes_selftest)/$(1).log 2>&1 || status=$$?; \
	if [ $$status = $(2) ] && grep -qF -- '$(3)' $(cell_classes_selftest)/$(1).log; then \
	  echo "cell classes, $(1): status $$status as expected"; \
	else \
	  cat $(cell_classes_selftest)/$(1).log; \
	  echo "cell classes, $(1): status $$status, expected $(2) with '$(3)'"; exit 1; \
	fi
endef

cell-classes-selftest:
	$(call cell_classes_expect,good,0,matches the total cells without fill)
	$(call cell_classes_expect,unknown_cell,1,patch1 BUFx2_ASAP7_75t_R: no rule)
	$(call cell_classes_expect,cut_short,2,CANNOT RUN)

.PHONY: cell-classes-pmem cell-classes-pmem_bank cell-classes-selftest
