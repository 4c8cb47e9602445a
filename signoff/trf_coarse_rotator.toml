include = "signoff/trf_coarse_rotator.limits.toml"
design = "designs/trf_coarse_rotator.json"
patience = 2

[files]
synth = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/1_2_yosys.v"
odb = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.odb"
gds = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.gds"

# Static drop at the slow corner, as the specification judges it
[power]
corner = "SS"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; functional mode holds scan_en low"

[[mode]]
name = "func"
sdc = ["flow/trf_coarse_rotator/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trf_coarse_rotator/constraints.sdc"]

# Port budgets of the rotator, which the top's flat timing proves
[[timing.port]]
name = "wr_group*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "rd_slice*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "mo_data*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "rd_group*"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "wr_north_data*"
modes = ["func"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = "wr_south_data*"
modes = ["func"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.25]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
