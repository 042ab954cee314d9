# ==========================================================================
# shift.sdc  Scan shift mode constraints, both clocks at 25 MHz
# ==========================================================================

# The core period is the configuration's: each sign-off mode sets
# CORE_PERIOD_NS (signoff/winterset.toml 8.0 ns, signoff/winterset-133.toml
# 7.5 ns), and make sets it for the flow and the project's checks. Every
# crossing and asynchronous input is bound by one functional core period.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set to a period in ns"
}
set crossing_bound $::env(CORE_PERIOD_NS)
set core_period 40.0
set host_period 40.0
set test_level  1

# Port budgets in ns, a fifth of the period on the tester's side
set smp_budget  8.0
set res_budget  8.0
set reg_budget  8.0
set test_budget 8.0

source [file join [file dirname [info script]] winterset.sdc]
