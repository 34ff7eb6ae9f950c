# Inner-bank partition sign-off

include = "signoff/hle_bank.limits.toml"
design = "designs/hle_bank.json"

[files]
synth = "build/hle_bank/synth/hle_bank.v"
def = "build/hle_bank/final.def"
gds = "build/hle_bank/final.gds"

# The typical view is the power corner's, so it reads the copy without power
# groups. The sign-off tool adds macro_mw for each SRAM on top of Liberty.
# port budgets, drivers and loads of the boundary with the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hle_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hle_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops and the chains are stitched after the floorplan"

[power]
workload = "test=workload"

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
max = 9.15

[[goal]]
figure = "setup_slack_ns"
min = 0.020
