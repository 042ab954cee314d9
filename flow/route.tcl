# ==========================================================================
# route.tcl  Global routing, repair, antennas and detailed routing
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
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
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
corner_rc {slow fast}
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# Counts the markers of a router report: those that involve a signal net,
# and those between supply nets alone
proc drc_markers {report} {
  set signal 0
  set supply 0
  if {![file exists $report]} {
    return [list 0 0]
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set only_supply 1
    foreach {- net} $nets {
      if {$net ni {VDD VSS}} {
        set only_supply 0
      }
    }
    if {$only_supply && [llength $nets] > 0} {
      incr supply
    } else {
      incr signal
    }
  }
  close $channel
  return [list $signal $supply]
}

proc report_stage {stage} {
  puts "==== $stage"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

# Metal2 keeps most of its room for pin access, so that detailed routing
# does not stall there.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
channel_legalize
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "global route, repaired"

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement
check_antennas

write_db $results_dir/5_1_grt.odb

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $results_dir/5_route_drc.rpt \
  -droute_end_iter $route_rounds \
  -verbose 1

# Repair on extracted wires, where the tool routes its own changes
if {[info commands layout_hook] ne ""} {
  layout_hook route_repair [list $rcx_rules $setup_margin $hold_margin]
  detailed_route -check_only -output_drc $results_dir/5_route_drc.rpt
}
check_antennas
write_db $results_dir/5_route.odb

# Markers on signal nets stop the flow. Markers between supply wires alone
# come from the power grid and are reported for it.
lassign [drc_markers $results_dir/5_route_drc.rpt] signal supply
puts "router violations: $signal on signal nets, $supply on supply nets alone"
if {$signal > 0} {
  puts "route.tcl: $signal violations on signal nets, see $results_dir/5_route_drc.rpt"
  exit 1
}
