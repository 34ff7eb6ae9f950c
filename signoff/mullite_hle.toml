# Mullite-HLE top-level sign-off

include = "signoff/mullite_hle.limits.toml"
design = "designs/mullite_hle.json"

# folder of the partition's views, from its own flow
[vars]
bank_views = "build/hle_bank/abstract"

[files]
synth = "build/mullite_hle/synth/mullite_hle.v"
def = "build/mullite_hle/final.def"
gds = "build/mullite_hle/final.gds"

# drivers and loads of every port, and the budgets of the scan ports
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the hardened partition, four copies
[[macro]]
name = "hle_bank"
lef = "$bank_views/hle_bank.lef"
gds = "build/hle_bank/final.gds"
lib = { slow = "$bank_views/hle_bank.lib", typical = "$bank_views/hle_bank_typical.lib", fast = "$bank_views/hle_bank_fast.lib" }

# The typical view is the power corner's, so it reads the copy without power
# groups. The sign-off tool adds macro_mw for each SRAM on top of Liberty.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mullite_hle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mullite_hle.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops and the chains are stitched after the floorplan, so each partition's scan inputs follow the top's own chain flops, which no partition reads while scan_en is 0"

# engine reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the clk domain only through the two-stage synchronizer u_reset_sync"

# engine reset in shift mode, where scan_en is free
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held high while the chains shift and capture, and it enters the clk domain only through the two-stage synchronizer u_reset_sync, whose stages stay off the chains"

# AHB handshake, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xfer_req*"]
reason = "the request of the four-phase handshake, synchronized by u_ahb_bridge.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_table*", "u_ahb.xfer_desc*", "u_ahb.xfer_write*", "u_ahb.xfer_clear*", "u_ahb.xfer_addr*", "u_ahb.xfer_wdata*"]
reason = "held while the request is high; copied on clk through the clock gate u_ahb_bridge.u_copy_gate, which the synchronized request opens"

# AHB handshake, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.xfer_ack*", "u_ahb_bridge.map_clear_busy*", "u_clear.engine_ready*"]
reason = "the acknowledge, the map clear flag and the engine ready flag, each synchronized by its own two stages in u_ahb"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.xfer_rdata*"]
reason = "read data held from before the acknowledge rises until the request falls; taken on hclk once the synchronized acknowledge is seen"

# AHB-Lite slave
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on NONSEQ and SEQ alike and none on IDLE and BUSY, which bit 1 alone tells apart"

[power]
workload = "test=workload"
# Each rail is fed where its bumps' 16 um pads land on the M9 straps of its
# net, at points 4 um apart, as the power grid stage lists them in
# build/mullite_hle/reports/bumps.txt.
sources.VDD = [
  ["M9", 29.598, 18.120], ["M9", 29.598, 22.120], ["M9", 29.598, 26.120], ["M9", 29.598, 30.120],
  ["M9", 35.598, 18.120], ["M9", 35.598, 22.120], ["M9", 35.598, 26.120], ["M9", 35.598, 30.120],
  ["M9", 29.598, 114.120], ["M9", 29.598, 118.120], ["M9", 29.598, 122.120], ["M9", 29.598, 126.120],
  ["M9", 35.598, 114.120], ["M9", 35.598, 118.120], ["M9", 35.598, 122.120], ["M9", 35.598, 126.120],
  ["M9", 77.598, 66.120], ["M9", 77.598, 70.120], ["M9", 77.598, 74.120], ["M9", 77.598, 78.120],
  ["M9", 83.598, 66.120], ["M9", 83.598, 70.120], ["M9", 83.598, 74.120], ["M9", 83.598, 78.120],
  ["M9", 77.598, 162.120], ["M9", 77.598, 166.120], ["M9", 77.598, 170.120], ["M9", 77.598, 174.120],
  ["M9", 83.598, 162.120], ["M9", 83.598, 166.120], ["M9", 83.598, 170.120], ["M9", 83.598, 174.120],
  ["M9", 125.598, 18.120], ["M9", 125.598, 22.120], ["M9", 125.598, 26.120], ["M9", 125.598, 30.120],
  ["M9", 131.598, 18.120], ["M9", 131.598, 22.120], ["M9", 131.598, 26.120], ["M9", 131.598, 30.120],
  ["M9", 125.598, 114.120], ["M9", 125.598, 118.120], ["M9", 125.598, 122.120], ["M9", 125.598, 126.120],
  ["M9", 131.598, 114.120], ["M9", 131.598, 118.120], ["M9", 131.598, 122.120], ["M9", 131.598, 126.120],
  ["M9", 173.598, 66.120], ["M9", 173.598, 70.120], ["M9", 173.598, 74.120], ["M9", 173.598, 78.120],
  ["M9", 179.598, 66.120], ["M9", 179.598, 70.120], ["M9", 179.598, 74.120], ["M9", 179.598, 78.120],
  ["M9", 173.598, 162.120], ["M9", 173.598, 166.120], ["M9", 173.598, 170.120], ["M9", 173.598, 174.120],
  ["M9", 179.598, 162.120], ["M9", 179.598, 166.120], ["M9", 179.598, 170.120], ["M9", 179.598, 174.120],
  ["M9", 221.598, 18.120], ["M9", 221.598, 22.120], ["M9", 221.598, 26.120], ["M9", 221.598, 30.120],
  ["M9", 227.598, 18.120], ["M9", 227.598, 22.120], ["M9", 227.598, 26.120], ["M9", 227.598, 30.120],
  ["M9", 221.598, 114.120], ["M9", 221.598, 118.120], ["M9", 221.598, 122.120], ["M9", 221.598, 126.120],
  ["M9", 227.598, 114.120], ["M9", 227.598, 118.120], ["M9", 227.598, 122.120], ["M9", 227.598, 126.120],
  ["M9", 269.598, 66.120], ["M9", 269.598, 70.120], ["M9", 269.598, 74.120], ["M9", 269.598, 78.120],
  ["M9", 275.598, 66.120], ["M9", 275.598, 70.120], ["M9", 275.598, 74.120], ["M9", 275.598, 78.120],
  ["M9", 269.598, 162.120], ["M9", 269.598, 166.120], ["M9", 269.598, 170.120], ["M9", 269.598, 174.120],
  ["M9", 275.598, 162.120], ["M9", 275.598, 166.120], ["M9", 275.598, 170.120], ["M9", 275.598, 174.120],
  ["M9", 317.598, 18.120], ["M9", 317.598, 22.120], ["M9", 317.598, 26.120], ["M9", 317.598, 30.120],
  ["M9", 323.598, 18.120], ["M9", 323.598, 22.120], ["M9", 323.598, 26.120], ["M9", 323.598, 30.120],
  ["M9", 317.598, 114.120], ["M9", 317.598, 118.120], ["M9", 317.598, 122.120], ["M9", 317.598, 126.120],
  ["M9", 323.598, 114.120], ["M9", 323.598, 118.120], ["M9", 323.598, 122.120], ["M9", 323.598, 126.120],
  ["M9", 365.598, 66.120], ["M9", 365.598, 70.120], ["M9", 365.598, 74.120], ["M9", 365.598, 78.120],
  ["M9", 371.598, 66.120], ["M9", 371.598, 70.120], ["M9", 371.598, 74.120], ["M9", 371.598, 78.120],
  ["M9", 365.598, 162.120], ["M9", 365.598, 166.120], ["M9", 365.598, 170.120], ["M9", 365.598, 174.120],
  ["M9", 371.598, 162.120], ["M9", 371.598, 166.120], ["M9", 371.598, 170.120], ["M9", 371.598, 174.120],
]
sources.VSS = [
  ["M9", 26.598, 66.120], ["M9", 26.598, 70.120], ["M9", 26.598, 74.120], ["M9", 26.598, 78.120],
  ["M9", 32.598, 66.120], ["M9", 32.598, 70.120], ["M9", 32.598, 74.120], ["M9", 32.598, 78.120],
  ["M9", 26.598, 162.120], ["M9", 26.598, 166.120], ["M9", 26.598, 170.120], ["M9", 26.598, 174.120],
  ["M9", 32.598, 162.120], ["M9", 32.598, 166.120], ["M9", 32.598, 170.120], ["M9", 32.598, 174.120],
  ["M9", 74.598, 18.120], ["M9", 74.598, 22.120], ["M9", 74.598, 26.120], ["M9", 74.598, 30.120],
  ["M9", 80.598, 18.120], ["M9", 80.598, 22.120], ["M9", 80.598, 26.120], ["M9", 80.598, 30.120],
  ["M9", 74.598, 114.120], ["M9", 74.598, 118.120], ["M9", 74.598, 122.120], ["M9", 74.598, 126.120],
  ["M9", 80.598, 114.120], ["M9", 80.598, 118.120], ["M9", 80.598, 122.120], ["M9", 80.598, 126.120],
  ["M9", 122.598, 66.120], ["M9", 122.598, 70.120], ["M9", 122.598, 74.120], ["M9", 122.598, 78.120],
  ["M9", 128.598, 66.120], ["M9", 128.598, 70.120], ["M9", 128.598, 74.120], ["M9", 128.598, 78.120],
  ["M9", 122.598, 162.120], ["M9", 122.598, 166.120], ["M9", 122.598, 170.120], ["M9", 122.598, 174.120],
  ["M9", 128.598, 162.120], ["M9", 128.598, 166.120], ["M9", 128.598, 170.120], ["M9", 128.598, 174.120],
  ["M9", 170.598, 18.120], ["M9", 170.598, 22.120], ["M9", 170.598, 26.120], ["M9", 170.598, 30.120],
  ["M9", 176.598, 18.120], ["M9", 176.598, 22.120], ["M9", 176.598, 26.120], ["M9", 176.598, 30.120],
  ["M9", 170.598, 114.120], ["M9", 170.598, 118.120], ["M9", 170.598, 122.120], ["M9", 170.598, 126.120],
  ["M9", 176.598, 114.120], ["M9", 176.598, 118.120], ["M9", 176.598, 122.120], ["M9", 176.598, 126.120],
  ["M9", 218.598, 66.120], ["M9", 218.598, 70.120], ["M9", 218.598, 74.120], ["M9", 218.598, 78.120],
  ["M9", 224.598, 66.120], ["M9", 224.598, 70.120], ["M9", 224.598, 74.120], ["M9", 224.598, 78.120],
  ["M9", 218.598, 162.120], ["M9", 218.598, 166.120], ["M9", 218.598, 170.120], ["M9", 218.598, 174.120],
  ["M9", 224.598, 162.120], ["M9", 224.598, 166.120], ["M9", 224.598, 170.120], ["M9", 224.598, 174.120],
  ["M9", 266.598, 18.120], ["M9", 266.598, 22.120], ["M9", 266.598, 26.120], ["M9", 266.598, 30.120],
  ["M9", 272.598, 18.120], ["M9", 272.598, 22.120], ["M9", 272.598, 26.120], ["M9", 272.598, 30.120],
  ["M9", 266.598, 114.120], ["M9", 266.598, 118.120], ["M9", 266.598, 122.120], ["M9", 266.598, 126.120],
  ["M9", 272.598, 114.120], ["M9", 272.598, 118.120], ["M9", 272.598, 122.120], ["M9", 272.598, 126.120],
  ["M9", 314.598, 66.120], ["M9", 314.598, 70.120], ["M9", 314.598, 74.120], ["M9", 314.598, 78.120],
  ["M9", 320.598, 66.120], ["M9", 320.598, 70.120], ["M9", 320.598, 74.120], ["M9", 320.598, 78.120],
  ["M9", 314.598, 162.120], ["M9", 314.598, 166.120], ["M9", 314.598, 170.120], ["M9", 314.598, 174.120],
  ["M9", 320.598, 162.120], ["M9", 320.598, 166.120], ["M9", 320.598, 170.120], ["M9", 320.598, 174.120],
  ["M9", 362.598, 18.120], ["M9", 362.598, 22.120], ["M9", 362.598, 26.120], ["M9", 362.598, 30.120],
  ["M9", 368.598, 18.120], ["M9", 368.598, 22.120], ["M9", 368.598, 26.120], ["M9", 368.598, 30.120],
  ["M9", 362.598, 114.120], ["M9", 362.598, 118.120], ["M9", 362.598, 122.120], ["M9", 362.598, 126.120],
  ["M9", 368.598, 114.120], ["M9", 368.598, 118.120], ["M9", 368.598, 122.120], ["M9", 368.598, 126.120],
]

# speed grade of 1.2 GHz, and the highest clock frequency at SS that the
# functional setup slack leaves
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "fmax_ss_ghz"
value = "1.0 / (period_clk_ns - setup_slack_func_SS_ns)"

# power recovery at the speed grade: power at the workload, and setup slack
# kept for metal-only changes
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020
