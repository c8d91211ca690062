# lsic_slice: sign-off configuration of the hardened slice

include = ["signoff/lsic_slice.limits.toml", "signoff/lsic_slice.power.toml"]
design  = "designs/lsic_slice.json"

# the flow's results; another run's with -D results=FOLDER
[vars]
results = "build/lsic_slice/results/asap7/lsic_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Routing-layer gaps at short edges and corners, and short pieces, over
# the whole die: the kit deck measures spacing per polygon and samples
# windows of a large die
[decks]
own = ["rules/wire_gaps.drc"]

# slice port budgets: one row-station register on the top side of every
# port, 300 ps of each path outside the slice
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/lsic_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsic_slice.sdc"]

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
what   = "unread_input"
names  = ["core_req_addr[0]"]
reason = "requests are parcel aligned, so byte address bit 0 is always 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every clock gate of the slice takes scan_en as its test enable, so test_mode has no load"
