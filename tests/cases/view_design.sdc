# Small partition constraints (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {![info exists ::env(TIMING_MODEL_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_input_delay -clock clk -max 300 [get_ports din*]
set_input_delay -clock clk -min 30 [get_ports din*]
set_output_delay -clock clk -max 500 [get_ports dout*]
set_output_delay -clock clk -min 0 [get_ports dout*]
