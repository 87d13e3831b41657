# fse_top: sign-off configuration of the top level with eight partitions
include = ["signoff/fse_top.limits.toml", "signoff/fse_top.bumps.toml"]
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
reason = "scan flops are swapped in after the floorplan and the top's own chains are stitched after global placement; the partition chains pass the RTL's stage registers at the west edge"

[[allow]]
what   = "unread_input"
names  = ["req_cfg_data[13]", "req_cfg_data[14]", "req_cfg_data[15]", "req_cfg_data[16]",
          "req_cfg_data[17]", "req_cfg_data[18]", "req_cfg_data[19]", "req_cfg_data[20]",
          "req_cfg_data[21]", "req_cfg_data[22]", "req_cfg_data[23]", "req_cfg_data[24]",
          "req_cfg_data[25]", "req_cfg_data[26]", "req_cfg_data[27]", "req_cfg_data[28]",
          "req_cfg_data[29]", "req_cfg_data[30]", "req_cfg_data[31]",
          "snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]", "snp_addr[5]"]
reason = "no configuration register has bits above 12, and a snoop names a whole line, so its byte offset is not read (interface description, sections 1, 3 and 5.2)"

# Throughput with ownership spread over 160 to 224 and over 1 to 224 cycles,
# granted out of request order, beside the locked goal on the in-order
# workload
[[goal]]
figure = "bench_lines_per_cycle_spread"
min    = 1.0

[[goal]]
figure = "bench_lines_per_cycle_spread_wide"
min    = 1.0
