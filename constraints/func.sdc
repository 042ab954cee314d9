# ==========================================================================
# func.sdc  Functional mode constraints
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
