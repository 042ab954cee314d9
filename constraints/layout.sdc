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
