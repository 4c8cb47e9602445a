name,figure,value
trf_coarse_rotator,cell_area_um2,2983.74
trf_coarse_rotator,core_area_um2,5386.67
trf_coarse_rotator,die_area_um2,5645.56
trf_coarse_rotator,excepted_endpoints,0
trf_coarse_rotator,exceptions,1
trf_coarse_rotator,hold_slack_ns,0.012375
trf_coarse_rotator,period_ns,1
trf_coarse_rotator,power_mw,14.9325
trf_coarse_rotator,setup_slack_ns,0.024442
trf_coarse_rotator,synth_cells,18929
trf_coarse_rotator,timed_endpoints,15378
trf_coarse_rotator,wire_length_um,95478
trf_quadrant,cell_area_um2,3052.24
trf_quadrant,core_area_um2,9424.51
trf_quadrant,die_area_um2,9636.8
trf_quadrant,excepted_endpoints,0
trf_quadrant,exceptions,2
trf_quadrant,hold_slack_ns,0.007957
trf_quadrant,period_ns,1
trf_quadrant,power_mw,56.8248
trf_quadrant,setup_slack_ns,0.011369
trf_quadrant,synth_cells,17906
trf_quadrant,timed_endpoints,16980
trf_quadrant,wire_length_um,191462
