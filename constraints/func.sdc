# ==============================================================================
# func.sdc  functional mode constraints of oneida_rfi
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 7.35 [get_ports clk]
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

# Read as it stands, this file is the functional mode. The physical flow sets
# TIME_TEST_PORTS=1 to leave the test inputs free, so that the shift paths get
# hold repair too. SIGNOFF_MODE, which sign-off sets, overrides that option.
set time_test_ports [expr {[info exists ::env(TIME_TEST_PORTS)] && $::env(TIME_TEST_PORTS)
                           && ![info exists ::env(SIGNOFF_MODE)]}]

if {!$time_test_ports} {
    # Scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # Reset synchronizers are in the path in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # Scan inputs are held in functional operation, and scan_en masks them
    set_case_analysis 0 [get_ports scan_in*]
}

# ------------------------------------------------------------------------------
# Electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Sample input (clk)
# ------------------------------------------------------------------------------

set sample_clock [at_mean_arrival clk]
set sample_in    [get_ports {in_data[*] in_valid in_line in_tile}]

set_input_delay  {*}$sample_clock -min 0.0 $sample_in
set_input_delay  {*}$sample_clock -max 2.9 $sample_in
set_output_delay {*}$sample_clock -min 0.0 [get_ports in_ready]
set_output_delay {*}$sample_clock -max 2.9 [get_ports in_ready]

# ------------------------------------------------------------------------------
# Sample output (clk)
# ------------------------------------------------------------------------------

set sample_out [get_ports {out_data[*] out_valid out_line out_tile}]

set_output_delay {*}$sample_clock -min 0.0 $sample_out
set_output_delay {*}$sample_clock -max 3.2 $sample_out
set_input_delay  {*}$sample_clock -min 0.0 [get_ports out_ready]
set_input_delay  {*}$sample_clock -max 3.2 [get_ports out_ready]

# ------------------------------------------------------------------------------
# Register port (reg_clk)
# ------------------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]
set register_in    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out   [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_clock -min 0.0  $register_in
set_input_delay  {*}$register_clock -max 20.0 $register_in
set_output_delay {*}$register_clock -min 0.0  $register_out
set_output_delay {*}$register_clock -max 20.0 $register_out

# ------------------------------------------------------------------------------
# Test ports (TIME_TEST_PORTS only)
# ------------------------------------------------------------------------------

# The functional mode holds the test inputs, and scan_en gates every scan_out
# low. With TIME_TEST_PORTS the test ports are timed against the clock of
# their chain (0 to 7 on clk, 8 on reg_clk) with no external delay, so that
# the chains and the scan enable get buffered and hold-fixed.
if {$time_test_ports} {
    set scan_clk_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

    set_input_delay  {*}$sample_clock   0.0 [get_ports {scan_en test_mode}]
    set_input_delay  {*}$sample_clock   0.0 $scan_clk_in
    set_output_delay {*}$sample_clock   0.0 $scan_clk_out
    set_input_delay  {*}$register_clock 0.0 [get_ports {scan_in[8]}]
    set_output_delay {*}$register_clock 0.0 [get_ports {scan_out[8]}]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and release through their own
# synchronizer. Bound the wire to one clk period, with no hold check on it.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Every path between clk and reg_clk ends on a synchronizer or on a register
# that a synchronized handshake holds stable. Bound the wire to one clk period
# so that the handshake timing holds, and drop the hold check between the
# asynchronous clocks.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
