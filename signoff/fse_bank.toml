# fse_bank: sign-off configuration of the line-buffer bank partition
include = "signoff/fse_bank.limits.toml"
design  = "designs/fse_bank.json"

[files]
synth = "build/synth/fse_bank/synth.v"
def   = "build/flow/fse_bank/final.def"
gds   = "build/flow/fse_bank/final.gds"

# Modes: the first is the main one
[[mode]]
name = "func_aged"
sdc  = ["constraints/fse_bank.sdc"]

[[mode]]
name = "func_fresh"
sdc  = ["constraints/fse_bank.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/fse_bank.sdc"]

[[mode]]
name = "shift_fresh"
sdc  = ["constraints/fse_bank.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets from the spine crossing (specification, partition port budgets)
[[timing.port]]
name      = ["*"]
modes     = ["func_aged", "func_fresh"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.620]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 7.0
against   = "mean"

[[timing.port]]
name      = ["*"]
modes     = ["shift_aged", "shift_fresh"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 7.0
against   = "mean"
