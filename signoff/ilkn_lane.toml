include = "signoff/ilkn_lane.limits.toml"
design = "designs/ilkn_lane.json"

[files]
synth = "build/ilkn_lane/orfs/results/asap7/ilkn_lane/base/1_2_yosys.v"
odb = "build/ilkn_lane/6_final.odb"
gds = "build/ilkn_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkn_lane.shift.sdc"]

# drivers and loads of every port, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# port budgets of the partition: 200 ps inside it at each end of a core_clk path to the top
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.040, 0.435]

[[timing.port]]
name = ["rd_pop", "core_rst", "cfg_*"]
modes = ["func"]
input_ns = [0.040, 0.741176]

[[timing.port]]
name = ["rd_data*", "lane_*"]
modes = ["func"]
output_ns = [0.0, 0.741176]

# scan ports against scan_clk in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one wherever a chain passes from one clock tree to another, each holding the chain's data for half a cycle"
