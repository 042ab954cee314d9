# ==========================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
set_thread_count $threads

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lib $lib_files {
  read_liberty $lib
}
read_db $results_dir/2_floorplan.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed
scan_stitch

# --------------------------------------------------------------------------
# Timing-driven placement and repair
# --------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density \
  -random_seed $place_seed

# The channel fences give way to soft blockages before repair. The cells
# that repair adds beside the SRAM pins belong to no group, and legalization
# would else push them out of the fences by up to 400 um along the channel,
# which cost 2 ns of setup slack in a trial.
channel_soft

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair works on legal places, so that the second legalization moves
# its cells little.
estimate_parasitics -placement
repair_timing -setup
global_connect

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Other logic that repair put into a channel is moved out of its nearer
# mouth before the last legalization, and the fences return around what is
# left in the channels, so that it stays out. Fences around the banks' own
# cells at this point pulled cells in and pushed others up to 1.5 mm away.
set block [ord::get_db_block]
foreach keepout [keepout_plan [macro_plan]] {
  lassign $keepout kind box owners
  if {$kind ne "channel"} {
    continue
  }
  lassign [list [dbu [lindex $box 0]] [dbu [lindex $box 1]] [dbu [lindex $box 2]] [dbu [lindex $box 3]]] x1 y1 x2 y2
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [matches_any [$master getName] $channel_cells]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x + [$master getWidth] <= $x1 || $x >= $x2 || $y + [$master getHeight] <= $y1 || $y >= $y2} {
      continue
    }
    set cell_owners [bank_owners $inst]
    set foreign [expr {[llength $cell_owners] == 0}]
    foreach owner $cell_owners {
      if {[lsearch -exact $owners $owner] < 0} {
        set foreign 1
      }
    }
    if {!$foreign} {
      continue
    }
    if {$x - $x1 < $x2 - $x} {
      $inst setLocation [expr {$x1 - [$master getWidth]}] $y
    } else {
      $inst setLocation $x2 $y
    }
    incr moved
  }
  puts "channel of [join $owners { and }]: $moved cells moved out"
}

channel_fences [macro_plan] inside
detailed_placement
optimize_mirroring
check_placement -verbose
channel_soft

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Static IR drop at the slow corner's supply with default activities, an
# estimate ahead of the sign-off run
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
