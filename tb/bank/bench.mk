# Bank testbench alone, every run of designs/pmem_bank.json in Verilator and in the
# four-state simulator. Uses BENCH_FAKERAM and BENCH_ICG_MODEL of tb/bench.mk.

BANK_BENCH_BUILD ?= build/bank_bench
BANK_BENCH_THREADS ?= 4
bank_bench_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pmem_bank.json"))["files"]))')
bank_bench_runs := python3 -c 'import json; print("\n".join(json.load(open("designs/pmem_bank.json"))["bench"]["plusargs"]))'

.PHONY: bank-bench bank-bench-four-state

$(BANK_BENCH_BUILD)/models/fakeram_256x64.v: $(BENCH_FAKERAM) tb/bench.mk
	mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@
	! grep -q '| *(\?mem\[addr_in\]' $@
	printf '%s\n' "$$BENCH_ICG_MODEL" > $(@D)/icg_model.v

$(BANK_BENCH_BUILD)/files.f: $(BANK_BENCH_BUILD)/models/fakeram_256x64.v designs/pmem_bank.json
	printf '%s\n' -Itb/bank $< $(<D)/icg_model.v $(bank_bench_rtl) tb/bank/pmem_bank_tb.sv > $@

# Each run must end with BENCH PASS, and a list without runs fails
define bank_bench_loop
	@test -n "$$($(bank_bench_runs))"
	@$(bank_bench_runs) | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(1) $$plusargs +period_ns=1 > $(BANK_BENCH_BUILD)/$(2).$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(BANK_BENCH_BUILD)/$(2).$$name.log | tail -n 1); \
	  echo "$(2) $$name: $$last"; \
	  test "$$last" = "BENCH PASS" || exit 1; \
	done
endef

bank-bench: $(BANK_BENCH_BUILD)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BANK_BENCH_THREADS) \
	  --top-module pmem_bank_tb --Mdir $(BANK_BENCH_BUILD)/obj -o bench -f $< \
	  > $(BANK_BENCH_BUILD)/build.log 2>&1
	$(call bank_bench_loop,$(BANK_BENCH_BUILD)/obj/bench,verilator)

# Verilator's own plusargs go along and do nothing here
bank-bench-four-state: $(BANK_BENCH_BUILD)/files.f
	$(call bank_bench_loop,$(call SIMULATE_FOUR_STATE,$<,pmem_bank_tb,1),four_state)
