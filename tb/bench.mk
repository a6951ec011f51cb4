# Workload run at both ends of the accepted pairing-buffer depth, on edited copies of the RTL

BENCH_DEPTHS ?= 16 26
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
VERILATOR ?= verilator
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FAKERAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# The kit's cell Verilog needs timing annotation, so the clock gate gets a plain latch model here
define BENCH_ICG_MODEL
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
endef
export BENCH_ICG_MODEL

.PHONY: bench-depth
bench-depth: $(addprefix bench-depth-,$(BENCH_DEPTHS))

# The platform's fakeram model ORs each write into the old word, so the copy writes plainly
bench-depth-%:
	rm -rf $(BENCH_BUILD)/depth$*
	mkdir -p $(BENCH_BUILD)/depth$*/rtl
	cp $(BENCH_RTL) $(BENCH_BUILD)/depth$*/rtl/
	sed -i -E 's/(localparam int PAIR_DEPTH *= *)[0-9]+;/\1$*;/' $(BENCH_BUILD)/depth$*/rtl/pmem_pkg.sv
	grep -Eq 'localparam int PAIR_DEPTH *= *$*;' $(BENCH_BUILD)/depth$*/rtl/pmem_pkg.sv
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $(BENCH_FAKERAM) > $(BENCH_BUILD)/depth$*/fakeram_256x64.v
	! grep -q '| *(\?mem\[addr_in\]' $(BENCH_BUILD)/depth$*/fakeram_256x64.v
	printf '%s\n' "$$BENCH_ICG_MODEL" > $(BENCH_BUILD)/depth$*/icg_model.v
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  --top-module pmem_tb --Mdir $(BENCH_BUILD)/depth$*/obj -o bench -Itb -I$(BENCH_BUILD)/depth$*/rtl \
	  $(BENCH_BUILD)/depth$*/fakeram_256x64.v $(BENCH_BUILD)/depth$*/icg_model.v \
	  $(addprefix $(BENCH_BUILD)/depth$*/rtl/,$(notdir $(BENCH_RTL))) tb/pmem_tb.sv \
	  > $(BENCH_BUILD)/depth$*/build.log 2>&1
	$(BENCH_BUILD)/depth$*/obj/bench +test=workload +period_ns=1 > $(BENCH_BUILD)/depth$*/run.log 2>&1
	grep '^FIGURE' $(BENCH_BUILD)/depth$*/run.log
	grep -qx 'FIGURE ntt_cycles 3072' $(BENCH_BUILD)/depth$*/run.log
	grep -v '^- ' $(BENCH_BUILD)/depth$*/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	@echo "PAIR_DEPTH $*: workload passes in 3072 cycles"
