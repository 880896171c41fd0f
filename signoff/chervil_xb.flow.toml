# chervil_xb implementation settings from the flow

[[mode]]
name = "func"
sdc = ["flow/sdc/chervil_xb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/chervil_xb.shift.sdc"]

[files]
synth = "build/flow/chervil_xb/1_synth.v"
odb = "build/flow/chervil_xb/9_final.odb"
gds = "build/flow/chervil_xb/9_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's own chains on the placed database"

# Port budgets beyond the specification's interfaces
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
