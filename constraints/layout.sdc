# ==========================================================================
# layout.sdc  Functional constraints for the layout stages
# ==========================================================================

# The core period is the configuration's: each sign-off mode sets
# CORE_PERIOD_NS (signoff/winterset.toml 8.0 ns, signoff/winterset-133.toml
# 7.5 ns), and make sets it for the flow and the project's checks. Every
# crossing and asynchronous input is bound by one functional core period.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set to a period in ns"
}
set crossing_bound $::env(CORE_PERIOD_NS)
set core_period $crossing_bound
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

# scan_en switches only in shift mode, where both clocks run at 40 ns, so
# its paths into the host domain are bounded by the shift period here
# rather than by the functional crossing bound, which sign-off does not
# apply to them either (func holds scan_en at 0).
set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_en] -to [get_clocks host_clk]
