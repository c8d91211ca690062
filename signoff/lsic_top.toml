# lsic_top: sign-off configuration of the top level

include = "signoff/lsic_top.limits.toml"
design  = "design.json"

# Read flat, the top holds its eight slices, and its checks take several
# times as long as the slice's
patience = 3

# clk_axi is divided from clk_core outside the block, its rising edges
# aligned with every second clk_core rising edge
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/lsic_top/results/asap7/lsic_top/base/1_2_yosys.v"
odb   = "build/lsic_top/results/asap7/lsic_top/base/6_final.odb"
gds   = "build/lsic_top/results/asap7/lsic_top/base/6_final.gds"

# Routing-layer gaps at short edges and corners, and short pieces, over
# the whole die: the kit deck measures spacing per polygon and samples
# windows of a large die
[decks]
own = ["rules/wire_gaps.drc"]

# scan, clock, reset and test ports in both modes, and every port in
# shift mode, where the locked port budgets do not apply
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/lsic_top.sdc", "constraints/lsic_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsic_top.sdc", "constraints/lsic_top_scan.sdc"]

[[macro]]
name = "lsic_slice"
lef  = "build/lsic_top/slice/lsic_slice.lef"
gds  = "build/lsic_slice/results/asap7/lsic_slice/base/6_final.gds"
lib  = { slow = "build/lsic_top/slice/lsic_slice_slow.lib", typical = "build/lsic_top/slice/lsic_slice_typical.lib", fast = "build/lsic_top/slice/lsic_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

# the platform ships only an empty stub of this macro
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch, open while the clock of the flip-flop before them is low"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
reason = "asynchronous reset ports, each into a two-stage synchronizer of its own domain"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[1]", "axi_awaddr[0]", "axi_araddr[1]", "axi_araddr[0]"]
reason = "every register is a whole 32-bit word, so the byte offset is not decoded"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY"

# A row station that resets its event pulses to 1 adds a count to each
# even slice's hit counter after every core reset
[[fault]]
patch = "tests/faults/row_event_reset.patch"
fails = "bench"
