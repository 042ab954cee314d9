# ==========================================================================
# winterset.sdc  Clocks, ports and crossings common to both modes
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold  0.6 [get_clocks host_clk]

# ==========================================================================
# Mode
# ==========================================================================

# The mode pins are static during a test, so each mode holds both of them
# at its own value and times only the paths that value selects.
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]

# ==========================================================================
# Environment
# ==========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]

# Loads, in pF
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {res_valid res_data[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# ==========================================================================
# Ports
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Sample stream
set smp_inputs [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_input_delay  {*}$core_outside -max $smp_budget $smp_inputs
set_input_delay  {*}$core_outside -min 0.0         $smp_inputs
set_output_delay {*}$core_outside -max $smp_budget [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0         [get_ports smp_ready]

# Result stream
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_outside -max $res_budget [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0         [get_ports res_ready]
set_output_delay {*}$core_outside -max $res_budget $res_outputs
set_output_delay {*}$core_outside -min 0.0         $res_outputs

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$host_outside -max $reg_budget $reg_inputs
set_input_delay  {*}$host_outside -min 0.0         $reg_inputs
set_output_delay {*}$host_outside -max $reg_budget $reg_outputs
set_output_delay {*}$host_outside -min 0.0         $reg_outputs

# Test pins, with chain 15 on host_clk
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_inputs  [delete_from_list $test_inputs [get_ports {scan_in[15]}]]
set test_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[15]}]]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0          $test_outputs
set_input_delay  {*}$host_outside -max $test_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$host_outside -min 0.0          [get_ports {scan_in[15]}]
set_output_delay {*}$host_outside -max $test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$host_outside -min 0.0          [get_ports {scan_out[15]}]

# ==========================================================================
# Resets
# ==========================================================================

# Both resets are asynchronous and reach only the reset synchronizers of
# the two domains. Their assertion is bounded by one core_clk period, and
# their release, which the synchronizers retime, has no edge to be timed
# against.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# ==========================================================================
# Crossings
# ==========================================================================

# core_clk and host_clk are asynchronous, and every crossing passes a
# sync_cell. The path into its first stage is bounded by one core_clk
# period so that the handshake settles in a known time, and hold is not
# timed between unrelated edges.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
