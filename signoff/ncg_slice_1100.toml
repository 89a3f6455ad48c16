# the 1.1 GHz grade of the slice: release 1.2's function with register map revision 2, laid out afresh at 0.909 ns
include = ["signoff/ncg_slice_1100.limits.toml", "signoff/ncg_slice.power.toml"]
design = "build/ncg_1100/source/ncg_slice.json"

[files]
synth = "build/ncg_slice_1100/synth/synth.v"
def = "build/ncg_slice_1100/6_final.def"
gds = "build/ncg_slice_1100/6_final.gds"

# port budgets: each slice port is registered at both ends, 200 ps at each register leaves 509 ps of wire at
# 0.909 ns, of which the top's side keeps 200 ps, so that 400 ps are counted outside the slice as at 1.0 GHz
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
sdc = ["constraints/ncg_slice_1100_func.sdc"]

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
  "build/ncg_1100/source/tb/models/fakeram7_256x32.v",
  "build/ncg_1100/source/tb/models/fakeram_256x64.v",
  "build/ncg_1100/source/tb/models/fakeram_256x128.v",
  "build/ncg_1100/source/tb/models/ICGx1_ASAP7_75t_L.v",
  "build/ncg_1100/source/tb/ncg_model_pkg.sv",
  "build/ncg_1100/source/tb/ncg_slice_tb.sv",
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
