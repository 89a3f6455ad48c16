include = ["signoff/ncg.limits.toml", "signoff/ncg.power.toml"]
# register map revision 2 of the top at 1.0 GHz
design = "build/ncg_rev2/source/design.json"
# the top reads eight slices and about 23,000 cells of its own flat, over twice the slice's size
patience = 2

[files]
synth = "build/ncg_rev2/synth/synth.v"
def = "build/ncg_rev2/6_final.def"
gds = "build/ncg_rev2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncg_shift.sdc"]

[[macro]]
name = "ncg_slice"
lef = "build/ncg_rev2/slice_views/ncg_slice.lef"
gds = "build/ncg_slice/6_final.gds"
lib = { slow = "build/ncg_slice/views/ncg_slice_SS.lib", typical = "build/ncg_slice/views/ncg_slice_TT.lib", fast = "build/ncg_slice/views/ncg_slice_FF.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets: rst_n enters reset.core_sync on clk and reset.core_on_reg_sync on reg_clk, reg_rst_n enters reset.port_sync on reg_clk, and only the synchronizers' outputs reset any logic"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register request enters clk through register_port.request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.acknowledge"]
reason = "the acknowledge returns to reg_clk through register_port.acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "the requester holds them while reg_req is high, and clk reads them only while the output of register_port.request_sync is high and the acknowledge is still low"

[[crossing]]
scheme = "other"
from = ["register_port.reg_rdata"]
reason = "held data flagged valid by reg_ack: written in clk before the acknowledge rises and held until the next request, and the requester reads it only once reg_ack, behind register_port.acknowledge_sync, is high"

[[allow]]
what = "constant_output"
names = ["out_lane[14]", "out_lane[15]", "out_lane[30]", "out_lane[31]", "out_lane[46]", "out_lane[47]", "out_lane[62]", "out_lane[63]"]
reason = "bits [15:14] of every lane sideband are zero, as the output streams section of the Tegu-NCG interface document gives them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only COLUMN_ENABLE [7:0] and bit 0 of CLEAR take write data; the register map of the Tegu-NCG interface document leaves the other bits without effect"

