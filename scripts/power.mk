# Power breakdown of the signed-off levels

# make power-breakdown LEVEL=pmem_bank takes one level, and without LEVEL
# both. The top is the delivered one, and it reads the partition's own
# sign-off for its figure.
LEVEL ?= pmem_bank pmem
power_dir := build/checks/power
power_layout_pmem := $(DELIVERED_TOP)
power_layout_pmem_bank := pmem_bank
power_extra_pmem := --partition pmem_bank=build/signoff/pmem_bank
power_extra_pmem_bank :=

# Inputs are not prerequisites, so that a report never starts the flow. The
# script fails on a missing or unreadable one.
power-breakdown: $(addprefix power-breakdown-,$(LEVEL))

power-breakdown-pmem power-breakdown-pmem_bank: power-breakdown-%:
	@mkdir -p $(power_dir)
	python3 scripts/power_breakdown.py build/signoff/$(power_layout_$*) build/$(power_layout_$*)/final/final.v \
	  --config signoff/$(power_layout_$*).toml $(power_extra_$*) > $(power_dir)/$*.rst.new
	@mv $(power_dir)/$*.rst.new $(power_dir)/$*.rst
	@cat $(power_dir)/$*.rst

.PHONY: power-breakdown power-breakdown-pmem power-breakdown-pmem_bank

# Leakage of each routed level at SS and TT
# The figures feed the chip's power budget. The top's figure holds its eight
# partitions, read from the partition's final netlist.
leakage_netlists_pmem_bank := build/pmem_bank/final/final.v
leakage_netlists_pmem := build/$(DELIVERED_TOP)/final/final.v build/pmem_bank/final/final.v

leakage: $(foreach level,pmem_bank pmem,$(foreach corner,SS TT,leakage-$(level)-$(corner)))
	@cat $(foreach level,pmem_bank pmem,$(foreach corner,SS TT,$(power_dir)/leakage_$(level)_$(corner).txt))

leakage-%:
	@mkdir -p $(power_dir)
	level=$(firstword $(subst -, ,$*)); corner=$(lastword $(subst -, ,$*)); \
	  LEAKAGE_CORNER=$$corner LEAKAGE_TOP=$$level PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEAKAGE_NETLISTS="$(leakage_netlists_$(firstword $(subst -, ,$*)))" \
	  sta -no_init -no_splash -exit scripts/leakage.tcl > $(power_dir)/leakage_$*.log 2>&1 \
	  || { tail -5 $(power_dir)/leakage_$*.log; exit 1; }; \
	  grep "^LEAKAGE $$level $$corner " $(power_dir)/leakage_$*.log > $(power_dir)/leakage_$${level}_$$corner.txt

.PHONY: leakage

# Self-test on the small cases in tests/cases
# The good cases must pass. A breakdown whose groups miss power_mw must fail
# with status 1, and one with an input missing or unreadable with status 2.
# A netlist with a cell of no Liberty must fail the leakage run.
power_selftest := $(power_dir)/selftest
power_platform := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
breakdown_cases := tests/cases/power_breakdown
leakage_cases := tests/cases/leakage

# The case's Liberty list names the platform through PLATFORM_DIR, which is
# filled in on a copy, since the script reads the paths as they stand.
# $(1): case, $(2): expected status, $(3): line that the log must hold
define breakdown_expect
	@cp -r $(breakdown_cases)/$(1) $(power_selftest)/$(1)
	@sed -i 's|\$$::env(PLATFORM_DIR)|$(power_platform)|g' $(power_selftest)/$(1)/power/power.tcl
	@status=0; python3 scripts/power_breakdown.py $(power_selftest)/$(1) $(breakdown_cases)/pmem_bank.v \
	  > $(power_selftest)/breakdown_$(1).log 2>&1 || status=$$?; \
	if [ $$status = $(2) ] && grep -qF -- '$(3)' $(power_selftest)/breakdown_$(1).log; then \
	  echo "power breakdown, $(1): status $$status as expected"; \
	else \
	  tail -5 $(power_selftest)/breakdown_$(1).log; \
	  echo "power breakdown, $(1): status $$status, expected $(2) with '$(3)'"; touch $(power_selftest)/failed; \
	fi
endef

# $(1): case, $(2): expected status, $(3): line that the log must hold
define leakage_expect
	@status=0; LEAKAGE_CORNER=TT LEAKAGE_TOP=leakage_case PLATFORM_DIR=$(power_platform) \
	  LEAKAGE_NETLISTS=$(leakage_cases)/$(1).v sta -no_init -no_splash -exit scripts/leakage.tcl \
	  > $(power_selftest)/leakage_$(1).log 2>&1 || status=$$?; \
	if [ $$status = $(2) ] && grep -qF -- '$(3)' $(power_selftest)/leakage_$(1).log; then \
	  echo "leakage, $(1): status $$status as expected"; \
	else \
	  tail -5 $(power_selftest)/leakage_$(1).log; \
	  echo "leakage, $(1): status $$status, expected $(2) with '$(3)'"; touch $(power_selftest)/failed; \
	fi
endef

power-selftest:
	@rm -rf $(power_selftest)
	@mkdir -p $(power_selftest)
	$(call breakdown_expect,good,0,Power of pmem_bank)
	$(call breakdown_expect,wrong_total,1,FAIL groups against power_mw: 3.070 mW)
	$(call breakdown_expect,no_activity,2,no_activity/activity/activity.tcl)
	$(call breakdown_expect,no_leakage_column,2,power/instances.tsv: columns)
	$(call breakdown_expect,not_a_number,2,a figure that is not a number)
	$(call breakdown_expect,short_row,2,power/instances.tsv: unreadable row)
	$(call leakage_expect,good,0,LEAKAGE leakage_case TT cells_mw)
	$(call leakage_expect,unknown_cell,1,LEAKAGE FAIL: 1 instances without Liberty)
	@if [ -f $(power_selftest)/failed ]; then echo "power self-test failed"; exit 1; fi

.PHONY: power-selftest
