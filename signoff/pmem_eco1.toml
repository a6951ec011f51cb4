# ECO 1 on the routed top of release 1.2: ERROR_CMD at 0x014
# The design is the patched copy that make eco1-source writes under build/.
include = ["signoff/pmem.limits.toml", "signoff/pmem.bumps.toml"]
design = "build/eco1/design.json"

# Where the partition's views are; CI's early run points them at the placed bank's with -D.
# The ECO's timing stage points routed_def at its routed layout to take the extraction alone.
[vars]
bank_views = "build/pmem_bank/final/views"
bank_gds = "build/pmem_bank/final/final.gds"
routed_def = "build/pmem_eco1/final/final.def"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pmem_bank"
lef = "$bank_views/pmem_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/pmem_bank_SS.lib", typical = "$bank_views/pmem_bank_TT.lib", fast = "$bank_views/pmem_bank_FF.lib" }

[files]
synth = "build/pmem_eco1/synth/synth.v"
def = "$routed_def"
gds = "build/pmem_eco1/final/final.gds"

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
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_regs.response_data", "u_regs.response_error"]
reason = "the request data is held while the request is high, and the response while the acknowledge is high, and each is used only behind the synchronized request or acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers in clk and pclk"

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

# The start is the top's final layout as the 1.2 flow builds it. ECO 1 only
# adds cells, each placed next to its fan-in, and routes the nets that it
# touches again.
[frozen]
start = "build/pmem/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds ERROR_CMD to the routed top of release 1.2 without moving a port, pin or cell"

# The patch as planned (runs/eco1.rst) adds 169 cells: 42 flops and their
# clock gate, 10 port buffers and 10 reset gates for the new peek bits, 32
# reset gates for ERROR_CMD with 2 inverters of the reset, 2 gates for its
# load enable, 5 for the decode of 0x014 and the response error, 64 for the
# read path and a scan enable buffer. The bound on added cells leaves as
# many again for the timing repair: hold buffers on the new paths (the peek
# bits from their port, above all) and delay buffers at ends that no
# threshold swap mends. Nothing of the start is meant to be removed.
[[goal]]
figure = "cells_added"
max = 338

[[goal]]
figure = "cells_removed"
max = 169

[[goal]]
figure = "cells_moved"
max = 0

# Power on the workload at TT, eight partitions included, 10% of the logic,
# clock and leakage power of release 1.1 (251.10 mW, 96.0 of it the macros'
# figure) recovered
[[goal]]
figure = "power_mw"
max = 235.6

# Faults in the new logic
[[fault]]
patch = "tests/faults/eco1_load_while_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_no_load_on_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_load_on_good.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_peek_word_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_select_018.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_read_on_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_unmapped.patch"
fails = "bench"
