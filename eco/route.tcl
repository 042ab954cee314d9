# ==========================================================================
# route.tcl  Detailed routing and routed repair of the ECO
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/rc.tcl
set_thread_count $threads

set eco_dir $results_dir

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
read_db $eco_dir/7_1_edit.odb
set ::clock_tree_built 1
read_sdc $sdc_file
corner_rc {slow fast}
set_dont_use $dont_use_cells

# Router markers on signal nets, and those between supply wires alone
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

# --------------------------------------------------------------------------
# Antennas on the new nets
# --------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
check_antennas

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $eco_dir/7_route_drc.rpt \
  -droute_end_iter $route_rounds \
  -verbose 1
write_db $eco_dir/7_2_droute.odb

# Repair on extracted wires, where the tool routes its own changes
layout_hook route_repair [list $rcx_rules $setup_margin $hold_margin]
detailed_route -check_only -output_drc $eco_dir/7_route_drc.rpt
check_antennas
write_db $eco_dir/7_route.odb

lassign [drc_markers $eco_dir/7_route_drc.rpt] signal supply
puts "router violations: $signal on signal nets, $supply on supply nets alone"
if {$signal > 0} {
  puts "route.tcl: $signal violations on signal nets, see $eco_dir/7_route_drc.rpt"
  exit 1
}
