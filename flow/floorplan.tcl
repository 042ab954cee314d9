# ==========================================================================
# floorplan.tcl  Outline, SRAM placement, keep-outs, pins and scan swap
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
set_thread_count $threads
file mkdir $results_dir

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Synthesis buffers are removed, since placement and repair choose them
# again from the cells' places.
remove_buffers

# --------------------------------------------------------------------------
# Outline, rows and tracks
# --------------------------------------------------------------------------

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site

# Vertical tracks on the site pitch and horizontal ones on a ninth of the
# row, so that cell pins lie on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set plan [macro_plan]
foreach row $plan {
  lassign $row name x y orient pins
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s %9.3f %9.3f %s pins %s" $name $x $y $orient $pins]
}
cut_rows

# Scan flip-flops replace the plain ones before the fences take members.
scan_swap

# One tie cell a load, so that each can sit beside its pin
set stdcell_lib [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
foreach tie_pin $tie_pins {
  repair_tie_fanout -separation $tie_separation $stdcell_lib/$tie_pin
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Halos and abutment gaps take no cells. During placement each bank channel
# is a fence for its two banks' cells and for the ties and gates that drive
# only them.
foreach keepout [keepout_plan $plan] {
  lassign $keepout kind box owners
  lassign $box x1 y1 x2 y2
  if {$kind ne "channel"} {
    odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}
channel_fences $plan owned

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

foreach {group edge stretch patterns} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:[lindex $stretch 0]-[lindex $stretch 1]
}
# Chain i starts and ends at the i-th place from the west on the south edge,
# the order in which the chains are stitched.
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $scan_pins

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_keep
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

report_design_area
write_db $results_dir/2_1_floorplan.odb
