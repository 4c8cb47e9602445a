include = "signoff/trf_quadrant.limits.toml"
design = "designs/trf_quadrant.json"
patience = 2

[files]
synth = "build/trf_quadrant/results/asap7/trf_quadrant/base/1_2_yosys.v"
odb = "build/trf_quadrant/results/asap7/trf_quadrant/base/6_final.odb"
gds = "build/trf_quadrant/results/asap7/trf_quadrant/base/6_final.gds"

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
sdc = ["flow/trf_quadrant/trf_quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trf_quadrant/trf_quadrant.sdc"]

# Port budgets of the quadrant, which the top's flat timing proves
[[timing.port]]
name = "rd_group*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*link_out*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*link_in*"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "wr_group*"
modes = ["func"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.04, 0.55]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.04, 0.55]

[[timing.port]]
name = "quadrant_id*"
modes = ["func"]
input_ns = [0.04, 0.04]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.03, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
