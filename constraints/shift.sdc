# ==========================================================================
# shift.sdc  Scan shift mode constraints, both clocks at 25 MHz
# ==========================================================================

set core_period 40.0
set host_period 40.0
set test_level  1

# Port budgets in ns, a fifth of the period on the tester's side
set smp_budget  8.0
set res_budget  8.0
set reg_budget  8.0
set test_budget 8.0

source [file join [file dirname [info script]] winterset.sdc]
