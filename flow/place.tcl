# ==========================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/rc.tcl
set_thread_count $threads

# --------------------------------------------------------------------------
# Design at the slow corner
# --------------------------------------------------------------------------

define_corners slow
foreach lib $lib_files {
  read_liberty $lib
}
read_db $results_dir/2_floorplan.odb
read_sdc $sdc_file
corner_rc slow
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------

source flow/regions.tcl
if {[info commands layout_hook] ne ""} {
  layout_hook place_start {}
}
global_placement -density $place_density -random_seed $place_seed
scan_stitch
set block [ord::get_db_block]

# The unit regions steer the first placement only. Kept through the
# timing-driven placement, which then must add no buffers because these
# join no group, they left 1.9 ns of negative setup slack in a trial.
drop_regions unit_*

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every signal port drives or is driven by one buffer of its own. The
# constraints hold test_mode by case analysis, and buffer_ports leaves such
# inputs out, so they get one by insert_buffer. Setup repair put pairs of
# inverters between ports and their buffers in a trial, so both the buffers
# and the port nets are marked do-not-touch.
set port_buffer sg13g2_buf_4
buffer_ports -buffer_cell $port_buffer

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [string match sg13g2_buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $terms 0] getInst]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set inserted [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer]
    set buffer [$block findInst [get_full_name $inserted]]
    puts "port [$bterm getName]: buffer [$buffer getName] inserted"
  } else {
    puts "port [$bterm getName]: no buffer"
    continue
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend port_buffers $buffer

  # Beside its pin
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
}

# The port nets cannot be repaired, so the buffers stay fixed beside their
# pins. An output buffer drifted 1 mm from its pin in a trial.
detailed_placement
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Timing-driven placement and repair
# --------------------------------------------------------------------------

# The capture registers of the 512-word SRAMs go to legal sites at their
# data pins and stay there, since a read leaves little of the period for
# wire. Left free, the timing-driven placement pulled them toward their
# loads and put inverter pairs in front of them, and legalization spread
# them up to 240 um from their pins (doc/floorplan.rst).
set captures [place_captures]
if {[llength $captures] != 8 * 64 + 2 * 32} {
  error "place.tcl: the 512-word SRAMs should have [expr {8 * 64 + 2 * 32}] capture registers"
}
foreach inst $captures {
  $inst setPlacementStatus FIRM
}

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

channel_clear
channel_fences [macro_plan] inside
detailed_placement

# A moved cell can lie up to 400 um from its place, which took 1.8 ns from
# a path across the column in a trial, so timing is repaired once more. As
# in the first repair, only the soft blockages stay over the channels, or
# the buffers that repair puts beside SRAM pins are legalized out of them.
# New logic in a channel is then moved out like the rest.
drop_regions channel_*
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
channel_clear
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
