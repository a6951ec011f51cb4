# Power breakdown of the signed-off levels

# make power-breakdown LEVEL=pmem_bank takes one level, and without LEVEL
# both. The top reads the partition's own sign-off for its figure.
LEVEL ?= pmem_bank pmem
power_dir := build/checks/power
power_extra_pmem := --partition pmem_bank=build/signoff/pmem_bank
power_extra_pmem_bank :=

# Inputs are not prerequisites, so that a report never starts the flow. The
# script fails on a missing or unreadable one.
power-breakdown: $(addprefix power-breakdown-,$(LEVEL))

power-breakdown-pmem power-breakdown-pmem_bank: power-breakdown-%:
	@mkdir -p $(power_dir)
	python3 scripts/power_breakdown.py build/signoff/$* build/$*/final/final.v \
	  --config signoff/$*.toml $(power_extra_$*) > $(power_dir)/$*.rst.new
	@mv $(power_dir)/$*.rst.new $(power_dir)/$*.rst
	@cat $(power_dir)/$*.rst

.PHONY: power-breakdown power-breakdown-pmem power-breakdown-pmem_bank

# Leakage of each routed level at SS and TT
# The figures feed the chip's power budget. The top's figure holds its eight
# partitions, read from the partition's final netlist.
leakage_netlists_pmem_bank := build/pmem_bank/final/final.v
leakage_netlists_pmem := build/pmem/final/final.v build/pmem_bank/final/final.v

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
