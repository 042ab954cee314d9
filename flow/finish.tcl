# ==========================================================================
# finish.tcl  Fill, final checks, extraction, DEF and netlist
# ==========================================================================

source flow/config.tcl
source flow/rc.tcl
set_thread_count $threads

# --------------------------------------------------------------------------
# Design at two corners
# --------------------------------------------------------------------------

define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $results_dir/5_2_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
corner_rc {slow fast}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# Fill cells carry only the rails, so they must add no router marker.
proc markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
detailed_route -check_only -output_drc $results_dir/6_fill_drc.rpt
set routed [markers $results_dir/5_2_eco_drc.rpt]
set filled [markers $results_dir/6_fill_drc.rpt]
puts "router markers: $routed after routing, $filled after fill"

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results_dir/6_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# --------------------------------------------------------------------------
# Extraction and reports
# --------------------------------------------------------------------------

# Each corner's SPEF is the nominal extraction with its capacitance scaled.
# The typical one is written for the clock report.
set spef_files [dict create]
foreach corner {slow typ fast} {
  dict set spef_files $corner $results_dir/final_$corner.spef
}
extract_corners $results_dir/final.spef $spef_files {slow fast}

report_design_area
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$filled > $routed} {
  puts "finish.tcl: fill added [expr {$filled - $routed}] router markers"
  exit 1
}
