include = ["signoff/eider_rtt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# clk_cfg is clk_core divided by two outside the block, with rising edges on
# every other clk_core edge, and the constraints time the two together
related_clocks = [["clk_cfg", "clk_core"]]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_isp_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by two-stage reset synchronizers in its own domain and in each other domain that it affects"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_l.u_crossing.write_gray", "u_fe_l.u_crossing.read_gray", "u_fe_r.u_crossing.write_gray", "u_fe_r.u_crossing.read_gray"]
reason = "Gray-coded pointers of the pixel crossing FIFOs, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_isp.stage2", "u_rst_isp.stage2"]
reason = "the clk_isp synchronizers of rst_core_n and rst_isp_n, passed back to clk_core so that the core side enters either reset only after the pixel ready registers have fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_l.u_input.thr_req", "u_fe_r.u_input.thr_req", "u_cfg.thr_ack_l", "u_cfg.thr_ack_r"]
reason = "request and acknowledge toggles of the threshold pull"

[[crossing]]
scheme = "qualified"
from = ["u_fe_l.u_crossing.g_entry[*].data", "u_fe_r.u_crossing.g_entry[*].data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.thr_data_l", "u_cfg.thr_data_r"]
reason = "held threshold copies, taken only after the synchronized acknowledge toggle has changed"

[files]
synth = "build/flow/results/synth/eider_rtt.v"
def = "build/flow/results/final/eider_rtt.def"
gds = "build/flow/results/final/eider_rtt.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by clock leaf net after the clock tree, replacing the RTL's tie on scan_out"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Scan ports: the specification gives them no budget. In shift the tester
# takes 2.0 ns of the 10 ns period on each side; in functional operation the
# ports stand still and keep 0.1 ns, as the constraints derive them.
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers lie at multiples of four, so the interface ignores the two low address bits"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no writable register has bits above 23, so the top byte and its strobe select nothing"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_bresp[1]"]
reason = "every write answers OKAY, including writes to read-only and unmapped addresses"

[[allow]]
what = "constant_output"
names = ["res_tdata[126]", "res_tdata[127]"]
reason = "the top two bits are zero in every beat of the result packet"

# Gating the macro clocks leaves an estimated 57.5 mW of the 124.7 mW of release
# 1.1 on the workload, and 3.5 mW is added for the gates, their branches and a new layout
[[goal]]
figure = "power_mw"
max = 61

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "clock_power_mw"
