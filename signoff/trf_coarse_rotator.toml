include = "signoff/trf_coarse_rotator.limits.toml"
design = "designs/trf_coarse_rotator.json"
patience = 2

[files]
synth = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/1_2_yosys.v"
odb = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.odb"
gds = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; functional mode holds scan_en low"
