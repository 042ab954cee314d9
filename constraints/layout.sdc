# ==========================================================================
# layout.sdc  Functional constraints for the layout stages
# ==========================================================================

set core_period 8.0
set host_period 20.0
set test_level  0

# Port budgets in ns
set smp_budget  3.2
set res_budget  4.0
set reg_budget  9.0
set test_budget 3.2

source [file join [file dirname [info script]] winterset.sdc]

# Layout leaves scan_en free, so that the scan shift paths, which the func
# mode holds off by case analysis, get their buffer tree and hold repair.
# Sign-off times them in the shift mode.
unset_case_analysis [get_ports scan_en]

# Input hold is repaired against 0.05 ns more than the budgets give. The
# sign-off counts the budgets from a register that it picks on its own
# extraction, and scan_in[10] missed hold there by 6 ps (run signoff-02).
set_input_delay {*}$core_outside -min -0.05 $smp_inputs
set_input_delay {*}$core_outside -min -0.05 [get_ports res_ready]
set_input_delay {*}$host_outside -min -0.05 $reg_inputs
set_input_delay {*}$core_outside -min -0.05 $test_inputs
set_input_delay {*}$host_outside -min -0.05 [get_ports {scan_in[15]}]
