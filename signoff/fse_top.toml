# fse_top: sign-off configuration of the top level with eight partitions
include = "signoff/fse_top.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/fse_top/synth.v"
def   = "build/flow/fse_top/final.def"
gds   = "build/flow/fse_top/final.gds"

# Modes: the first is the main one
[[mode]]
name = "func_aged"
sdc  = ["constraints/fse_top.sdc"]

[[mode]]
name = "func_fresh"
sdc  = ["constraints/fse_top.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/fse_top.sdc"]

[[mode]]
name = "shift_fresh"
sdc  = ["constraints/fse_top.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fse_bank"
lef  = "build/flow/fse_bank/views/fse_bank.lef"
gds  = "build/flow/fse_bank/final.gds"
lib  = { slow = "build/flow/fse_bank/views/fse_bank_func_aged_SS.lib", typical = "build/flow/fse_bank/views/fse_bank_func_aged_TT.lib", fast = "build/flow/fse_bank/views/fse_bank_func_aged_FF.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
