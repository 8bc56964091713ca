include = ["signoff/fce_wide.limits.toml", "signoff/fce_wide_bumps.toml"]
design = "design_wide.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/fce_wide_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_wide_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the derivative's own budgets, about 2% over its estimates
[[goal]]
figure = "cell_area_um2"
max = 10100

[[goal]]
figure = "power_mw"
max = 66.0

[power]
mode = "func"
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch between the clk part and the reg_clk tail of scan chain 15"

[[allow]]
what = "unread_input"
names = ["exp_data[272]", "exp_data[273]", "exp_data[274]", "exp_data[275]", "exp_data[276]", "exp_data[277]", "exp_data[278]", "exp_data[279]", "exp_data[280]", "exp_data[281]", "exp_data[282]", "exp_data[283]", "exp_data[284]", "exp_data[285]", "exp_data[286]", "exp_data[287]", "exp_data[560]", "exp_data[561]", "exp_data[562]", "exp_data[563]", "exp_data[564]", "exp_data[565]", "exp_data[566]", "exp_data[567]", "exp_data[568]", "exp_data[569]", "exp_data[570]", "exp_data[571]", "exp_data[572]", "exp_data[573]", "exp_data[574]", "exp_data[575]", "exp_data[848]", "exp_data[849]", "exp_data[850]", "exp_data[851]", "exp_data[852]", "exp_data[853]", "exp_data[854]", "exp_data[855]", "exp_data[856]", "exp_data[857]", "exp_data[858]", "exp_data[859]", "exp_data[860]", "exp_data[861]", "exp_data[862]", "exp_data[863]", "exp_data[1136]", "exp_data[1137]", "exp_data[1138]", "exp_data[1139]", "exp_data[1140]", "exp_data[1141]", "exp_data[1142]", "exp_data[1143]", "exp_data[1144]", "exp_data[1145]", "exp_data[1146]", "exp_data[1147]", "exp_data[1148]", "exp_data[1149]", "exp_data[1150]", "exp_data[1151]"]
reason = "the expected parity bits of each lane are not used: link parity is recomputed from the received word"

[[crossing]]
scheme = "synchroniser"
from = ["u_top.u_regport.request", "u_top.u_regs.ack"]
reason = "the request and the acknowledge of the four-phase register handshake, each through a two-flop fce_sync"

[[crossing]]
scheme = "reset"
from = ["u_top.u_regport.port_reset"]
reason = "the registered register-port reset, brought into the core domain through a two-flop fce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top.u_regport.write", "u_top.u_regport.address", "u_top.u_regport.write_data"]
to = ["u_top.u_regs.write_q", "u_top.u_regs.address_q", "u_top.u_regs.write_data_q"]
reason = "direction, address and write data are held by the handshake and latched when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_top.u_regs.read_data"]
to = ["u_top.u_regport.reg_rdata"]
reason = "the core's read data are held while its acknowledge is high and loaded when the synchronized acknowledge rises"

# Bursts offered on every lane through a core reset, in its first cycle after it
# and while the lanes stay disabled, with an access in the first register cycle
# after the reset. Written from the specification after the draw over the 2.0 RTL
# left a lane's ready register resetting to 1 uncaught by the main bench. The
# dropped run saturates every lane's dropped count and clears it through CLEAR
# and by a core reset. The stop_status run writes STOP_STATUS with bit 0 clear,
# which must change nothing, and then with bit 0 set.
[[extra_bench]]
top = "fce_reset_traffic_tb"
defines = ["FCE_WIDE"]
files = ["model/fakeregfile_64x64.v", "model/fakeram_256x128.v", "model/fce_ref.sv", "tb/fce_stimulus.sv", "tests/fce_reset_traffic_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1", "+seed=2", "+test=dropped", "+test=stop_status"]
