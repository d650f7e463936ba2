# ==============================================================================
# shift.sdc  scan shift mode constraints of oneida_rfi
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The tester drives the flip-flop resets directly around the synchronizers
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------------

set shift_clock [at_mean_arrival clk]
set clk_in      [get_ports {in_data[*] in_valid in_line in_tile out_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_out     [get_ports {in_ready out_data[*] out_valid out_line out_tile
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$shift_clock -min 0.0  $clk_in
set_input_delay  {*}$shift_clock -max 20.0 $clk_in
set_output_delay {*}$shift_clock -min 0.0  $clk_out
set_output_delay {*}$shift_clock -max 20.0 $clk_out

# ------------------------------------------------------------------------------
# Ports on reg_clk
# ------------------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]
set reg_clk_in     [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set reg_clk_out    [get_ports {reg_ack reg_rdata[*] scan_out[8]}]

set_input_delay  {*}$register_clock -min 0.0  $reg_clk_in
set_input_delay  {*}$register_clock -max 20.0 $reg_clk_in
set_output_delay {*}$register_clock -min 0.0  $reg_clk_out
set_output_delay {*}$register_clock -max 20.0 $reg_clk_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In test mode each reset port reaches its flip-flops directly. The tester
# holds it during shift, so bound the wire to one functional clk period and
# drop its hold check.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The functional crossings between clk and reg_clk stay bounded to one
# functional clk period. No chain crosses between the clocks, and the two
# asynchronous clocks have no hold relation.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
