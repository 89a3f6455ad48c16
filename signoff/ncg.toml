include = ["signoff/ncg.limits.toml", "signoff/ncg.power.toml"]
design = "design.json"

[files]
synth = "build/ncg/synth/synth.v"
def = "build/ncg/6_final.def"
gds = "build/ncg/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncg_shift.sdc"]

[[macro]]
name = "ncg_slice"
lef = "build/ncg/views/ncg_slice.lef"
gds = "build/ncg_slice/6_final.gds"
lib = { slow = "build/ncg/views/ncg_slice_SS.lib", typical = "build/ncg/views/ncg_slice_TT.lib", fast = "build/ncg/views/ncg_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"
