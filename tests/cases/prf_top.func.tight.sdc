# prf_top, functional mode with the clock at 900 ps, a case that flat timing must fail (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode. The flow sets ::flow_scan_enable_free
# and leaves scan_en free, so that shift paths get hold repair in the same run.
if {![info exists ::flow_scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set outside [at_mean_arrival clk]

# Issue and issue response
set issue_in [get_ports {iss_valid iss_cfg iss_warp* iss_slot* iss_src* iss_dst* iss_rsp_ready}]
set issue_out [get_ports {iss_ready iss_rsp_valid iss_rsp_slot* iss_rsp_status* iss_rsp_preg* iss_rsp_data*}]
set_input_delay {*}$outside -max 680 $issue_in
set_input_delay {*}$outside -min 0 $issue_in
set_output_delay {*}$outside -max 680 $issue_out
set_output_delay {*}$outside -min 0 $issue_out

# Writeback
set writeback_in [get_ports {wb0_valid wb0_preg* wb0_data* wb1_valid wb1_preg* wb1_data*}]
set writeback_out [get_ports {wb0_ready wb1_ready}]
set_input_delay {*}$outside -max 625 $writeback_in
set_input_delay {*}$outside -min 0 $writeback_in
set_output_delay {*}$outside -max 625 $writeback_out
set_output_delay {*}$outside -min 0 $writeback_out

# Read return
set return_in [get_ports {rr0_ready rr1_ready rr2_ready rr3_ready}]
set return_out [get_ports {rr*_valid rr*_data* rr*_tag* rr*_err}]
set_input_delay {*}$outside -max 500 $return_in
set_input_delay {*}$outside -min 0 $return_in
set_output_delay {*}$outside -max 500 $return_out
set_output_delay {*}$outside -min 0 $return_out

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports {scan_out*}]
set_input_delay {*}$outside -max 625 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 625 $control_out
set_output_delay {*}$outside -min 0 $control_out
