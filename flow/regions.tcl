# ==========================================================================
# regions.tcl  Unit regions for the first global placement
# ==========================================================================

# Each unit gets a region on its side of the sample column, sized from its
# cell area. The regions steer the first global placement only, and
# place.tcl removes them after it.

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Region and the hierarchy prefix of its unit
set region_units {
  corr    u_corr.
  writer  u_writer.
  sched   u_sched.
  window  u_window.
  ctx     u_ctx.
  lane0   u_lane[0].
  lane1   u_lane[1].
  packer  u_packer.
  host    u_host.
}

set region_density 0.65
set region_gap     12.0

# Gates carry no unit name after flat synthesis, so each one joins the unit
# of the nearest register through nets of at most this many pins. Wider
# nets (clocks, resets, enables) would pull whole units together.
set region_fanout  16
set region_depth   40

# --------------------------------------------------------------------------
# Units of the cells
# --------------------------------------------------------------------------

set block [ord::get_db_block]
array unset unit_of
array unset barred
array unset seen_net
foreach {unit prefix} $region_units {
  set unit_cells($unit) {}
}

# Registers and named cells by hierarchy. Macros and the channel groups'
# cells are left as they are.
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    set barred($inst) 1
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit prefix} $region_units {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set unit_of($inst) $unit
      lappend frontier $inst
      break
    }
  }
}
set named [llength $frontier]

# Gates, breadth first from every unit at once
set level 0
while {$level < $region_depth && [llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit $unit_of($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists seen_net($net)]} {
        continue
      }
      set seen_net($net) 1
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > $region_fanout} {
        continue
      }
      foreach term $terms {
        set other [$term getInst]
        if {[info exists unit_of($other)] || [info exists barred($other)]} {
          continue
        }
        set unit_of($other) $unit
        lappend next $other
      }
    }
  }
  set frontier $next
  incr level
}

foreach inst [array names unit_of] {
  lappend unit_cells($unit_of($inst)) $inst
}
puts [format "regions: %d named cells, %d gates joined in %d levels, %d cells left free" \
  $named [expr {[array size unit_of] - $named}] $level \
  [expr {[llength [$block getInsts]] - [array size unit_of]}]]

# Cell area of each unit in square microns
set unit_per_micron [$block getDbUnitsPerMicron]
foreach {unit prefix} $region_units {
  set area 0.0
  foreach inst $unit_cells($unit) {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set unit_area($unit) [expr {$area / $unit_per_micron / $unit_per_micron}]
}

# --------------------------------------------------------------------------
# Floorplan references
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]

# Sample column
set column_x1 $core_x2
set column_x2 $core_x1
foreach inst [insts_of_master $sram_512x64] {
  set box [$inst getBBox]
  set column_x1 [expr {min($column_x1, [microns [$box xMin]])}]
  set column_x2 [expr {max($column_x2, [microns [$box xMax]])}]
}

# Candidate SRAM on the north edge, with the halo under its pins
set candidate_y1 $core_y2
foreach inst [insts_of_master $sram_256x64] {
  set candidate_y1 [expr {min($candidate_y1, [microns [[$inst getBBox] yMin]] - $sram_halo)}]
}

# Result SRAMs at the east edge, and the stretch between their halos
set result_x1 $core_x2
set packer_y1 $core_y1
set packer_y2 $core_y2
foreach inst [insts_of_master $sram_512x32] {
  set box [$inst getBBox]
  set result_x1 [expr {min($result_x1, [microns [$box xMin]])}]
  if {[microns [$box yMin]] > ($core_y1 + $core_y2) / 2} {
    set packer_y2 [expr {[microns [$box yMin]] - $sram_halo - $region_gap}]
  } else {
    set packer_y1 [expr {[microns [$box yMax]] + $sram_halo + $region_gap}]
  }
}

# Mean place along the edge of a group of pins
proc pin_centre {patterns axis} {
  set sum 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![matches_any [$bterm getName] $patterns]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      incr count
    }
  }
  return [microns [expr {$sum / $count}]]
}

# Height of a box of the given width that holds a unit at the density
proc unit_height {unit width} {
  return [expr {$::unit_area($unit) / $::region_density / $width}]
}

# --------------------------------------------------------------------------
# West strip: correlator from the north edge, writer below it
# --------------------------------------------------------------------------

# The correlator stays in one box, because its pipeline runs through the
# whole unit, and the writer comes as near the sample pins as that allows.
set west_x1 $core_x1
set west_x2 [expr {$column_x1 - $region_gap}]
set west_width [expr {$west_x2 - $west_x1}]

set corr_height [unit_height corr $west_width]
set writer_height [unit_height writer $west_width]
set corr_y1 [expr {max($core_y1, $core_y2 - $corr_height)}]
set sample_y [pin_centre {smp_*} y]
set writer_y2 [expr {min($corr_y1 - $region_gap, $sample_y + $writer_height / 2)}]
set writer_y1 [expr {max($core_y1, $writer_y2 - $writer_height)}]
set region_box(corr) [list [list $west_x1 $corr_y1 $west_x2 $core_y2]]
set region_box(writer) [list [list $west_x1 $writer_y1 $west_x2 $writer_y2]]

# --------------------------------------------------------------------------
# East edge: packer between the result SRAMs, host under its pins
# --------------------------------------------------------------------------

set packer_height [expr {$packer_y2 - $packer_y1}]
set packer_width [expr {$unit_area(packer) / $region_density / $packer_height}]
set packer_x1 [expr {$core_x2 - $packer_width}]
set region_box(packer) [list [list $packer_x1 $packer_y1 $core_x2 $packer_y2]]

# The host box is twice as wide as it is tall.
set host_height [expr {sqrt($unit_area(host) / $region_density / 2)}]
set host_x [pin_centre {reg_* host_*} x]
set host_y1 [expr {$core_y2 - $host_height}]
set region_box(host) [list [list [expr {$host_x - $host_height}] $host_y1 [expr {$host_x + $host_height}] $core_y2]]

# --------------------------------------------------------------------------
# Centre: scheduler, windows and register file in a row, lane 0 to the
# north and lane 1 to the south of windows and register file
# --------------------------------------------------------------------------

# The row's height makes the lanes and the row fill the height between the
# south edge and the candidate SRAM or host box.
set east_y1 $core_y1
set east_y2 [expr {min($candidate_y1, $host_y1) - $region_gap}]
set middle_area [expr {$unit_area(window) + $unit_area(ctx)}]
set lane_area [expr {$unit_area(lane0) + $unit_area(lane1)}]
set middle_height [expr {($east_y2 - $east_y1 - 2 * $region_gap) / (1 + $lane_area / $middle_area)}]
set middle_y1 [expr {$east_y1 + $unit_area(lane1) / $middle_area * $middle_height + $region_gap}]
set middle_y2 [expr {$middle_y1 + $middle_height}]

set cursor [expr {$column_x2 + $region_gap}]
foreach unit {sched window ctx} {
  set width [expr {$unit_area($unit) / $region_density / $middle_height}]
  set region_box($unit) [list [list $cursor $middle_y1 [expr {$cursor + $width}] $middle_y2]]
  if {$unit eq "window"} {
    set lanes_x1 $cursor
  }
  set cursor [expr {$cursor + $width}]
}
set lanes_x2 $cursor
set lanes_width [expr {$lanes_x2 - $lanes_x1}]
set region_box(lane1) [list [list $lanes_x1 $east_y1 $lanes_x2 [expr {$middle_y1 - $region_gap}]]]
set region_box(lane0) [list [list $lanes_x1 [expr {$middle_y2 + $region_gap}] $lanes_x2 \
  [expr {$middle_y2 + $region_gap + [unit_height lane0 $lanes_width]}]]]

# --------------------------------------------------------------------------
# Regions and groups
# --------------------------------------------------------------------------

# Boxes are clipped to the core and snapped inward to sites and rows.
foreach {unit prefix} $region_units {
  set region [odb::dbRegion_create $block unit_$unit]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $region_box($unit) {
    lassign $box x1 y1 x2 y2
    set x1 [snap_up   [expr {max($x1, $core_x1)}] $site_width $core_x1]
    set x2 [snap_down [expr {min($x2, $core_x2)}] $site_width $core_x1]
    set y1 [snap_up   [expr {max($y1, $core_y1)}] $row_height $core_y1]
    set y2 [snap_down [expr {min($y2, $core_y2)}] $row_height $core_y1]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    puts [format "region %-7s %9.2f %9.2f %9.2f %9.2f" $unit $x1 $y1 $x2 $y2]
  }
  set group [odb::dbGroup_create $region unit_$unit]
  foreach inst $unit_cells($unit) {
    $group addInst $inst
  }
  puts [format "region %-7s %6d cells %10.0f um2 of %10.0f um2, %.1f %%" \
    $unit [llength $unit_cells($unit)] $unit_area($unit) $area [expr {100.0 * $unit_area($unit) / $area}]]
}
