# The supply bumps, written by make bumps from the floorplan
include = ["signoff/pmem.limits.toml", "signoff/pmem.bumps.toml"]
design = "design.json"

# Where the partition's views are; CI's early run points them at the placed bank's with -D.
# The timing ECO points routed_def at the routed stage's layout to take the extraction alone.
[vars]
bank_views = "build/pmem_bank/final/views"
bank_gds = "build/pmem_bank/final/final.gds"
routed_def = "build/pmem/final/final.def"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pmem_bank"
lef = "$bank_views/pmem_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/pmem_bank_SS.lib", typical = "$bank_views/pmem_bank_TT.lib", fast = "$bank_views/pmem_bank_FF.lib" }

[files]
synth = "build/pmem/synth/synth.v"
def = "$routed_def"
gds = "build/pmem/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pmem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmem.shift.sdc"]

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer; the request enters its synchronizer ANDed with the presetn pin, a reset of design.json"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_regs.response_data", "u_regs.response_error"]
reason = "the request data is held while the request is high, and the response while the acknowledge is high, and each is used only behind the synchronized request or acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are taken into clk and pclk through plain two-flop synchronizers, for the fall as for the rise"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains and have no bypass, so in shift both resets still reach only them"

# Structure
[[allow]]
what = "unread_input"
names = [
    "seq_cmd[32]", "seq_cmd[33]", "seq_cmd[34]", "seq_cmd[35]", "seq_cmd[36]", "seq_cmd[37]",
    "seq_cmd[38]", "seq_cmd[39]", "seq_cmd[40]", "seq_cmd[41]", "seq_cmd[42]", "seq_cmd[43]", "seq_cmd[44]", "seq_cmd[45]",
    "seq_cmd[46]", "seq_cmd[47]", "seq_cmd[48]", "seq_cmd[49]", "seq_cmd[50]", "seq_cmd[51]", "seq_cmd[52]", "seq_cmd[53]",
    "seq_cmd[54]", "seq_cmd[55]", "seq_cmd[56]", "seq_cmd[57]", "seq_cmd[58]", "seq_cmd[59]", "seq_cmd[60]", "seq_cmd[61]",
    "seq_cmd[62]", "seq_cmd[63]"
]
reason = "the command format leaves these bits unused, and the specification says they are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top chains are stitched after placement, and the clock gates' test enable is low in functional use"

# Generated files that are committed, against the copies that each build writes
[[rebuilt]]
committed = "doc/south_pin_order.csv"
built = "build/handoff/pmem/south_pin_order.csv"

[[rebuilt]]
committed = "doc/south_pin_order.rst"
built = "build/handoff/pmem/south_pin_order.rst"

[[rebuilt]]
committed = "doc/bank_mapping.rst"
built = "build/handoff/pmem/bank_mapping.rst"

[[rebuilt]]
committed = "signoff/pmem.bumps.toml"
built = "build/pmem/floorplan/bumps.toml"

# Power on the workload at TT, eight partitions included, 10% of the logic,
# clock and leakage power of release 1.1 (251.10 mW, 96.0 of it the macros'
# figure) recovered
[[goal]]
figure = "power_mw"
max = 235.6

# Faults in ERROR_CMD and its capture of the bad command
[[fault]]
patch = "tests/faults/error_cmd_load_while_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_no_load_on_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_load_on_good.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_peek_word_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_select_018.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_read_on_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_cmd_unmapped.patch"
fails = "bench"

# Faults in ERROR.access_error
[[fault]]
patch = "tests/faults/access_error_no_set_on_unmapped_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_set_on_mapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_no_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_clear_by_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_no_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_presetn_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_read_as_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/access_error_not_sticky.patch"
fails = "bench"

# Faults in the last fill beat, the APB request after a core reset and the reset synchronizers
[[fault]]
patch = "tests/faults/fill_ready_assumes_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_request_unarmed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_sync_async_assert.patch"
fails = "bench"

# Fault in the APB request's mask while presetn is low
[[fault]]
patch = "tests/faults/request_presetn_mask.patch"
fails = "bench"
