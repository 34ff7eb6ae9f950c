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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops and the chains are stitched after the floorplan"

# engine reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizer is part of a clk scan chain and rst_n is held high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the clk domain only through the two-stage synchronizer u_reset_sync"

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

[power]
workload = "test=workload"
