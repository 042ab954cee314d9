# ==========================================================================
# lib.tcl  Procedures shared by the layout scripts and the check
# ==========================================================================

proc dbu {microns} {
  set block [ord::get_db_block]
  return [expr {int(round($microns * [$block getDbUnitsPerMicron]))}]
}

proc microns {dbu_value} {
  set block [ord::get_db_block]
  return [expr {double($dbu_value) / [$block getDbUnitsPerMicron]}]
}

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc insts_of_master {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc bank_index {name} {
  if {[regexp $::bank_pattern $name -> index]} {
    return $index
  }
  return -1
}

# Returns the names of the sample bank SRAMs that a cell belongs to: by its
# hierarchy, or for a tie or a gate the banks whose cells and SRAMs are all
# that it drives, through at most eight levels of logic. None for any other
# cell.
proc bank_owners {inst} {
  if {![info exists ::bank_sram]} {
    foreach sram [insts_of_master $::sram_512x64] {
      set ::bank_sram([bank_index [$sram getName]]) [$sram getName]
    }
  }
  set index [bank_index [$inst getName]]
  if {$index >= 0 && [info exists ::bank_sram($index)]} {
    return [list $::bank_sram($index)]
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
    return ""
  }
  set owners {}
  set queue [list $inst]
  set visited 0
  for {set level 0} {$level < 8 && [llength $queue] > 0} {incr level} {
    set next {}
    foreach driver $queue {
      foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          return ""
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set load_master [$load_inst getMaster]
          set load_index [bank_index [$load_inst getName]]
          if {$load_index >= 0 && [info exists ::bank_sram($load_index)]} {
            lappend owners $::bank_sram($load_index)
          } elseif {[$load_master isBlock] || [$load_master findMTerm CLK] ne "NULL" || [incr visited] > 64} {
            return ""
          } else {
            lappend next $load_inst
          }
        }
      }
    }
    set queue $next
  }
  if {[llength $queue] > 0} {
    return ""
  }
  return [lsort -unique $owners]
}

# --------------------------------------------------------------------------
# Macro plan
# --------------------------------------------------------------------------

# Returns one row per SRAM: instance name, lower-left x and y in microns,
# orientation and the side of its pins (south or north).
proc macro_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x1 [microns [$core xMin]]
  set core_y1 [microns [$core yMin]]
  set core_x2 [microns [$core xMax]]
  set core_y2 [microns [$core yMax]]
  set plan {}

  # Sample banks, bottom to top in facing pairs
  set banks {}
  foreach inst [insts_of_master $::sram_512x64] {
    lappend banks [list [bank_index [$inst getName]] [$inst getName] $inst]
  }
  set banks [lsort -integer -index 0 [lsort -dictionary -index 1 $banks]]
  set master [[lindex $banks 0 2] getMaster]
  set bank_w [microns [$master getWidth]]
  set bank_h [microns [$master getHeight]]
  set pairs [expr {([llength $banks] + 1) / 2}]
  set stacks 1
  if {$core_y2 - $core_y1 < $::split_below} {
    set stacks 2
  }
  set pairs_per_stack [expr {($pairs + $stacks - 1) / $stacks}]

  # Offsets of the pairs in a stack, each bank on a row boundary
  set offsets {}
  set cursor 0.0
  for {set level 0} {$level < $pairs_per_stack} {incr level} {
    set upper [snap_up [expr {$cursor + $bank_h + $::bank_channel}] $::row_height 0.0]
    lappend offsets $cursor $upper
    set top [expr {$upper + $bank_h}]
    set cursor [snap_up [expr {$top + $::bank_abut}] $::row_height 0.0]
  }
  set column_y [snap_down [expr {$core_y2 - $::column_top_gap - $top}] $::row_height $core_y1]

  set order 0
  foreach bank $banks {
    set stack [expr {$order / (2 * $pairs_per_stack)}]
    set slot [expr {$order % (2 * $pairs_per_stack)}]
    set x [snap_down [expr {$::column_x + $stack * ($bank_w + $::stack_gap)}] $::site_width 0.0]
    set y [expr {$column_y + [lindex $offsets $slot]}]
    if {$order % 2 == 0} {
      lappend plan [list [lindex $bank 1] $x $y MX north]
    } else {
      lappend plan [list [lindex $bank 1] $x $y R0 south]
    }
    incr order
  }
  set column_x2 [expr {[snap_down [expr {$::column_x + ($stacks - 1) * ($bank_w + $::stack_gap)}] $::site_width 0.0] + $bank_w}]

  # Candidate SRAM on the north edge, pins facing south
  foreach inst [insts_of_master $::sram_256x64] {
    set master [$inst getMaster]
    set x [snap_down [expr {$column_x2 + $::cand_gap}] $::site_width 0.0]
    set y [snap_down [expr {$core_y2 - [microns [$master getHeight]]}] $::row_height $core_y1]
    lappend plan [list [$inst getName] $x $y R0 south]
  }

  # Result SRAMs at the east edge, pins toward the packer
  set results [insts_of_master $::sram_512x32]
  foreach inst $results side {north south} {
    if {$inst eq ""} {
      continue
    }
    set master [$inst getMaster]
    set x [snap_down [expr {$core_x2 - [microns [$master getWidth]]}] $::site_width 0.0]
    if {$side eq "north"} {
      set y [snap_down [expr {$core_y2 - [microns [$master getHeight]]}] $::row_height $core_y1]
      lappend plan [list [$inst getName] $x $y R0 south]
    } else {
      set y [snap_down $core_y1 $::row_height $core_y1]
      lappend plan [list [$inst getName] $x $y MX north]
    }
  }
  return $plan
}

# Returns the keep-out boxes of the plan in microns: kind (halo, abut or
# channel), box, and for a channel the two banks that face it.
proc keepout_plan {plan} {
  set boxes {}
  set block [ord::get_db_block]
  foreach row $plan {
    lassign $row name x y orient pins
    set master [[$block findInst $name] getMaster]
    set w [microns [$master getWidth]]
    set h [microns [$master getHeight]]
    if {$pins eq "south"} {
      lappend boxes [list halo [list $x [expr {$y - $::sram_halo}] [expr {$x + $w}] $y] $name]
    } else {
      lappend boxes [list halo [list $x [expr {$y + $h}] [expr {$x + $w}] [expr {$y + $h + $::sram_halo}]] $name]
    }
  }

  # Channels and abutment gaps of the sample column
  set banks {}
  foreach row $plan {
    if {[[[$block findInst [lindex $row 0]] getMaster] getName] eq $::sram_512x64} {
      lappend banks $row
    }
  }
  foreach {lower upper} $banks {
    lassign $lower lower_name x lower_y
    lassign $upper upper_name - upper_y
    set master [[$block findInst $lower_name] getMaster]
    set w [microns [$master getWidth]]
    set h [microns [$master getHeight]]
    set y1 [expr {$lower_y + $h + $::sram_halo}]
    set y2 [expr {$upper_y - $::sram_halo}]
    lappend boxes [list channel [list $x $y1 [expr {$x + $w}] $y2] [list $lower_name $upper_name]]
  }
  set pairs [expr {[llength $banks] / 2}]
  for {set pair 1} {$pair < $pairs} {incr pair} {
    set below [lindex $banks [expr {2 * $pair - 1}]]
    set above [lindex $banks [expr {2 * $pair}]]
    if {[lindex $below 1] != [lindex $above 1]} {
      continue
    }
    set master [[$block findInst [lindex $below 0]] getMaster]
    set w [microns [$master getWidth]]
    set h [microns [$master getHeight]]
    set x [lindex $below 1]
    lappend boxes [list abut [list $x [expr {[lindex $below 2] + $h}] [expr {$x + $w}] [lindex $above 2]] ""]
  }
  return $boxes
}

# --------------------------------------------------------------------------
# Channel fences
# --------------------------------------------------------------------------

# Makes each bank channel an exclusive fence. Its group takes the cells that
# belong to its two banks only (members owned), or every cell that stands in
# it (members inside).
proc channel_fences {plan members} {
  set block [ord::get_db_block]
  set channel 0
  set boxes {}
  foreach keepout [keepout_plan $plan] {
    lassign $keepout kind box owners
    if {$kind ne "channel"} {
      continue
    }
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block channel_$channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region channel_$channel]
    foreach owner $owners {
      set channel_group($owner) $group
    }
    lappend boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] $group]
    incr channel
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$members eq "inside"} {
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box x1 y1 x2 y2 group
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          $group addInst $inst
          break
        }
      }
      continue
    }
    set groups {}
    foreach owner [bank_owners $inst] {
      lappend groups $channel_group($owner)
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1} {
      [lindex $groups 0] addInst $inst
    }
  }
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    puts [format "%s  %d cells" [$region getName] [llength [$group getInsts]]]
  }
}

# Replaces the channel fences by soft blockages over the same boxes.
proc channel_soft {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]] setSoft
    }
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Removes the regions whose names match pattern, with their groups.
proc drop_regions {pattern} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match $pattern [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}

# Other logic that repair put into a channel is moved out of its nearer
# mouth before the last legalization, and the fences return around what is
# left in the channels, so that it stays out. Fences around the banks' own
# cells at this point pulled cells in and pushed others up to 1.5 mm away.
proc channel_clear {} {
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
      if {[$master isBlock] || [matches_any [$master getName] $::channel_cells]} {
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
}

# Moves foreign logic out of the channels and legalizes with the fences
# around what is left, then takes the fences off again. The soft blockages
# of the placement stay over the channels throughout.
proc channel_legalize {} {
  channel_clear
  channel_fences [macro_plan] inside
  detailed_placement
  drop_regions channel_*
}

# --------------------------------------------------------------------------
# SRAM capture registers
# --------------------------------------------------------------------------

# The cells that an A_DOUT pin reaches through buffers and inverters: a
# dict of the buffers and inverters on the way, and of the registers whose
# D input it reaches, each by name
proc capture_cone {macro} {
  set found [dict create buffers {} registers {}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            dict lappend found buffers [$inst getName]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} {
                lappend next [$output getNet]
              }
            }
          } elseif {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            dict lappend found registers [$inst getName]
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# Moves every register whose D input an A_DOUT pin of a 512-word SRAM
# reaches to legal sites at that pin, in the rows just outside the macro's
# halo on the pin edge (doc/floorplan.rst), after taking out any buffer in
# front of it, so that the read wire is short and no logic lies in front.
# Returns the registers.
proc place_captures {} {
  set block [ord::get_db_block]
  set removed {}
  foreach master $::sram_offset_masters {
    foreach macro [insts_of_master $master] {
      foreach name [dict get [capture_cone $macro] buffers] {
        if {[string match sg13g2_inv_* [[[$block findInst $name] getMaster] getName]]} {
          error "place_captures: inverter $name after [$macro getName]"
        }
        lappend removed $name
      }
    }
  }
  set removed [lsort -unique $removed]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "capture registers: [llength $removed] buffers in front of them removed"

  set block [ord::get_db_block]
  set row_at [dict create]
  foreach row [$block getRows] {
    dict set row_at [lindex [$row getOrigin] 1] $row
  }
  set core_y [[$block getCoreArea] yMin]
  set row_height [dbu $::row_height]
  set site [dbu $::site_width]
  set gap [dbu [expr {$::sram_halo + 1.0}]]

  # Each register goes to the row beside the pin edge and the site nearest
  # its pin that the registers placed before it leave free, pins taken
  # from west to east.
  set moved {}
  foreach master $::sram_offset_masters {
    foreach macro [insts_of_master $master] {
      set box [$macro getBBox]
      set loads {}
      foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "place_captures: no place for [$macro getName]/[[$iterm getMTerm] getName]"
        }
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend loads [list $inst $x $y]
          }
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set below [expr {abs([lindex $loads 0 2] - [$box yMin]) < abs([lindex $loads 0 2] - [$box yMax])}]
      set rows {}
      for {set index 0} {$index < $::capture_rows} {incr index} {
        if {$below} {
          set y [expr {$core_y + (([$box yMin] - $gap - $core_y) / $row_height - 1 - $index) * $row_height}]
        } else {
          set y [expr {$core_y + (([$box yMax] + $gap - $core_y + $row_height - 1) / $row_height + $index) * $row_height}]
        }
        if {![dict exists $row_at $y]} {
          error "place_captures: no row at [microns $y] um beside [$macro getName]"
        }
        lappend rows [dict get $row_at $y]
      }
      set ends [lrepeat [llength $rows] -1]
      foreach load [lsort -integer -index 1 $loads] {
        lassign $load inst pin_x
        set width [[$inst getMaster] getWidth]
        set best ""
        for {set index 0} {$index < [llength $rows]} {incr index} {
          set row [lindex $rows $index]
          set end [lindex $ends $index]
          lassign [$row getOrigin] origin_x y
          set want [expr {$origin_x + (($pin_x - $width / 2 - $origin_x) / $site) * $site}]
          set x [expr {max($want, $end)}]
          set cost [expr {abs($x - $want) + $index * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $index [$row getOrient]]
          }
        }
        lassign $best - x y index orient
        $inst setOrient $orient
        $inst setLocation $x $y
        lset ends $index [expr {$x + $width}]
        lappend moved $inst
      }
    }
  }
  puts "capture registers: [llength $moved] moved to their SRAM pins"
  return $moved
}

# --------------------------------------------------------------------------
# Clock tracing
# --------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it. Returns the port name, or "" if none is reached.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next ""
    foreach name {CLK A} {
      set mterm [$master findMTerm $name]
      if {$mterm ne "NULL"} {
        set next [$inst getITerm $mterm]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
