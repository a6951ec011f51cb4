include = "signoff/pmem_bank.limits.toml"
design = "designs/pmem_bank.json"

[[macro]]
name = "fakeram_256x64"

# The timing ECO points routed_def at the routed stage's layout to take the extraction alone.
[vars]
routed_def = "build/pmem_bank/final/final.def"

[files]
synth = "build/pmem_bank/synth/synth.v"
def = "$routed_def"
gds = "build/pmem_bank/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pmem_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmem_bank.shift.sdc"]

# Partition budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["rd_*", "pass_*", "wr_*", "fill_*", "drain_*", "pair_*", "bank_id*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, and the clock gates' test enable is low in functional use"

# Power on the workload at TT, 10% of the logic, clock and leakage power of
# release 1.1 (28.77 mW, 12.0 of it the macros' figure) recovered
[[goal]]
figure = "power_mw"
max = 27.1
