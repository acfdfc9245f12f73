# prf_rename, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode. The flow sets ::flow_scan_enable_free
# and leaves scan_en free, so that shift paths get hold repair in the same run.
if {![info exists ::flow_scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written without the driver, because
# write_timing_model would count it into every arc of the view.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The repair stage routes the whole partition again, and that took 21 pins
# past the 320 ps slew limit. The flow's own stages repair to 280 ps.
if {[info exists ::env(FLOW_OUT)]} {
  set_max_transition 280 [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Instruction, response, request and release ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
