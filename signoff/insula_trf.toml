include = "signoff/insula_trf.limits.toml"
design = "designs/insula_trf.json"
patience = 4

[files]
synth = "build/insula_trf/results/asap7/insula_trf/base/1_2_yosys.v"
odb = "build/insula_trf/results/asap7/insula_trf/base/6_final.odb"
gds = "build/insula_trf/results/asap7/insula_trf/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock gate's registers to another's"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_coarse_rotator.scan_in", "u_quadrant*.scan_in"]
reason = "scan data, whose setup the functional mode declares false: with scan_en at 0 no scan input reaches a register or an output (make check-scan-inputs proves it on the final netlists), and the shift mode times these paths"

[[mode]]
name = "func"
sdc = ["flow/insula_trf/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/insula_trf/constraints.sdc"]

[[macro]]
name = "trf_quadrant"
lef = "build/insula_trf/views/trf_quadrant.lef"
gds = "build/trf_quadrant/results/asap7/trf_quadrant/base/6_final.gds"
lib = { slow = "build/insula_trf/views/trf_quadrant_slow.lib", fast = "build/insula_trf/views/trf_quadrant_fast.lib", typical = "build/insula_trf/views/trf_quadrant_typical.lib" }

[[macro]]
name = "trf_coarse_rotator"
lef = "build/insula_trf/views/trf_coarse_rotator.lef"
gds = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.gds"
lib = { slow = "build/insula_trf/views/trf_coarse_rotator_slow.lib", fast = "build/insula_trf/views/trf_coarse_rotator_fast.lib", typical = "build/insula_trf/views/trf_coarse_rotator_typical.lib" }

# Static drop at the slow corner, from bump points on the M9 straps
# The points are those that flow/insula_trf/post_pdn.tcl writes for this floorplan.
[power]
corner = "SS"
sources.VDD = [["M9", 28.383, 26.783], ["M9", 28.383, 76.783], ["M9", 28.383, 126.783], ["M9", 28.383, 176.783], ["M9", 28.383, 226.783], ["M9", 78.383, 26.783], ["M9", 78.383, 76.783], ["M9", 78.383, 126.783], ["M9", 78.383, 176.783], ["M9", 78.383, 226.783], ["M9", 128.383, 26.783], ["M9", 128.383, 76.783], ["M9", 128.383, 126.783], ["M9", 128.383, 176.783], ["M9", 128.383, 226.783], ["M9", 178.383, 26.783], ["M9", 178.383, 76.783], ["M9", 178.383, 126.783], ["M9", 178.383, 176.783], ["M9", 178.383, 226.783], ["M9", 228.383, 26.783], ["M9", 228.383, 76.783], ["M9", 228.383, 126.783], ["M9", 228.383, 176.783], ["M9", 228.383, 226.783]]
sources.VSS = [["M9", 25.183, 26.783], ["M9", 25.183, 76.783], ["M9", 25.183, 126.783], ["M9", 25.183, 176.783], ["M9", 25.183, 226.783], ["M9", 75.183, 26.783], ["M9", 75.183, 76.783], ["M9", 75.183, 126.783], ["M9", 75.183, 176.783], ["M9", 75.183, 226.783], ["M9", 125.183, 26.783], ["M9", 125.183, 76.783], ["M9", 125.183, 126.783], ["M9", 125.183, 176.783], ["M9", 125.183, 226.783], ["M9", 175.183, 26.783], ["M9", 175.183, 76.783], ["M9", 175.183, 126.783], ["M9", 175.183, 176.783], ["M9", 175.183, 226.783], ["M9", 225.183, 26.783], ["M9", 225.183, 76.783], ["M9", 225.183, 126.783], ["M9", 225.183, 176.783], ["M9", 225.183, 226.783]]
