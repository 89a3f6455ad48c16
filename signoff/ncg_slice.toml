include = ["signoff/ncg_slice.limits.toml", "signoff/ncg_slice.power.toml"]
design = "designs/ncg_slice.json"

[files]
synth = "build/ncg_slice/synth/synth.v"
def = "build/ncg_slice/6_final.def"
gds = "build/ncg_slice/6_final.gds"

# port budgets: each slice port is registered at both ends, 200 ps at each register leaves 600 ps of wire,
# of which 400 ps are counted inside the slice
[[timing.port]]
name = ["rst_n", "load_*", "cmd_*", "beat_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/ncg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncg_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the slice's own testbench, which times commands at the slice's ports
[[extra_bench]]
top = "ncg_slice_tb"
files = [
  "tb/models/fakeram7_256x32.v",
  "tb/models/fakeram_256x64.v",
  "tb/models/fakeram_256x128.v",
  "tb/models/ICGx1_ASAP7_75t_L.v",
  "tb/ncg_model_pkg.sv",
  "tb/ncg_slice_tb.sv",
]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer for scan_mode to hold released; the port keeps the slice's scan interface as the Tegu-NCG interface document gives it"
