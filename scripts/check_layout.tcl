# ==========================================================================
# check_layout.tcl  Floorplan, pin, layer and scan targets of a layout
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl

set layout_def $results_dir/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout_def $::env(CHECK_DEF)
}
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}

set passed 0
set failed 0

proc result {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS  $name  $detail"
    incr ::passed
    return
  }
  puts "FAIL  $name  $detail"
  foreach fault [lrange $faults 0 19] {
    puts "      $fault"
  }
  if {[llength $faults] > 20} {
    puts "      ... and [expr {[llength $faults] - 20}] more"
  }
  incr ::failed
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set margin 0.001
  return [expr {$ax1 < $bx2 - $margin && $bx1 < $ax2 - $margin &&
                $ay1 < $by2 - $margin && $by1 < $ay2 - $margin}]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  set tolerance 0.01
  return [expr {$ox1 <= $ix1 + $tolerance && $oy1 <= $iy1 + $tolerance &&
                $ox2 >= $ix2 - $tolerance && $oy2 >= $iy2 - $tolerance}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
puts "layout $layout_def, stage $stage"

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
set height [expr {[lindex $die 3] - [lindex $die 1]}]
set faults {}
if {abs($width - $die_width) > $mfg_grid || abs($height - $die_height) > $mfg_grid} {
  lappend faults "die is $width x $height um, the settings give $die_width x $die_height"
}
if {abs($width / $height - 1.3) > 0.02} {
  lappend faults [format "aspect ratio %.3f, not 1.3" [expr {$width / $height}]]
}
result outline $faults [format "%.2f x %.2f um" $width $height]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {sg13g2_fill_*} [$master getName]] && ![string match {sg13g2_decap_*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set faults {}
if {$utilization > $util_target_pct} {
  lappend faults [format "utilization %.2f %% is over the target of %.1f %%" $utilization $util_target_pct]
}
result utilization $faults [format "%.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# --------------------------------------------------------------------------
# SRAM positions and orientations
# --------------------------------------------------------------------------

set plan [macro_plan]
set faults {}
set grid [dbu $mfg_grid]
foreach row $plan {
  lassign $row name x y orient pins
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    lappend faults "$name is $status, not fixed"
  }
  lassign [$inst getLocation] at_x at_y
  set box [$inst getBBox]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {abs([microns [$box xMin]] - $x) > $mfg_grid || abs([microns [$box yMin]] - $y) > $mfg_grid} {
    lappend faults [format "%s at %.3f %.3f, planned at %.3f %.3f" $name \
      [microns [$box xMin]] [microns [$box yMin]] $x $y]
  }
  if {[$inst getOrient] ne $orient} {
    lappend faults "$name is [$inst getOrient], planned $orient (pins $pins)"
  }
}
set srams [expr {[llength [insts_of_master $sram_512x64]] + [llength [insts_of_master $sram_256x64]] + [llength [insts_of_master $sram_512x32]]}]
if {$srams != 11} {
  lappend faults "$srams SRAMs found, 11 expected"
}
result macros $faults "[llength $plan] SRAMs"

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_microns [$blockage getBBox]]
  } else {
    lappend hard [box_microns [$blockage getBBox]]
  }
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [box_microns $box]
  }
}

set keepouts [keepout_plan $plan]
set faults {}
set counts [dict create halo 0 abut 0 channel 0]
foreach keepout $keepouts {
  lassign $keepout kind box owners
  dict incr counts $kind
  set found 0
  if {$kind eq "channel"} {
    set candidates [concat $soft $fences]
  } else {
    set candidates $hard
  }
  foreach candidate $candidates {
    if {[covers $candidate $box]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend faults "no [expr {$kind eq {channel} ? {soft blockage or fence} : {hard blockage}}] over the $kind [format {%.2f %.2f %.2f %.2f} {*}$box] $owners"
  }
}

# Halos and gaps hold no cell. A channel holds its banks' cells, buffers,
# delay cells and ties. The floorplan's cells have no places yet, but for
# ties, which the first placement moves.
set inside 0
foreach inst [expr {$stage eq "floorplan" ? {} : [$block getInsts]}] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }

  # Fill holds no logic, so it may stand anywhere but in halos and gaps
  set fill [matches_any [$master getName] {sg13g2_fill_* sg13g2_decap_*}]
  set box [box_microns [$inst getBBox]]
  foreach keepout $keepouts {
    lassign $keepout kind area owners
    if {![overlaps $box $area]} {
      continue
    }
    if {$kind ne "channel"} {
      lappend faults "[$inst getName] ([$master getName]) lies in the $kind of $owners"
      continue
    }
    if {$fill} {
      continue
    }
    incr inside
    if {[matches_any [$master getName] $channel_cells]} {
      continue
    }
    set cell_owners [bank_owners $inst]
    set foreign [expr {[llength $cell_owners] == 0}]
    foreach owner $cell_owners {
      if {[lsearch -exact $owners $owner] < 0} {
        set foreign 1
      }
    }
    if {$foreign} {
      lappend faults "[$inst getName] ([$master getName]) lies in the channel of [join $owners { and }]"
    }
  }
}
result keepouts $faults [format "%d halos, %d gaps, %d channels holding %d cells" \
  [dict get $counts halo] [dict get $counts abut] [dict get $counts channel] $inside]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_edge {box die} {
  lassign $box x1 y1 x2 y2
  lassign $die dx1 dy1 dx2 dy2
  if {abs($x1 - $dx1) < 0.01} {
    return [list left [expr {($y1 + $y2) / 2}]]
  }
  if {abs($x2 - $dx2) < 0.01} {
    return [list right [expr {($y1 + $y2) / 2}]]
  }
  if {abs($y2 - $dy2) < 0.01} {
    return [list top [expr {($x1 + $x2) / 2}]]
  }
  if {abs($y1 - $dy1) < 0.01} {
    return [list bottom [expr {($x1 + $x2) / 2}]]
  }
  return [list inside 0]
}

set faults {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {group edge stretch patterns} $pin_groups {
    if {[matches_any $name $patterns]} {
      set expected [list $group $edge $stretch]
      break
    }
  }
  if {$expected eq ""} {
    lappend faults "$name belongs to no pin group"
    continue
  }
  lassign $expected group edge stretch
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [pin_edge [box_microns $box] $die] side position
      if {$side ne $edge} {
        lappend faults [format "%s is on the %s edge at %.2f, the %s group belongs on the %s edge" \
          $name $side $position $group $edge]
      } elseif {$position < [lindex $stretch 0] || $position > [lindex $stretch 1]} {
        lappend faults [format "%s at %.2f is outside %s %s-%s" $name $position $edge {*}$stretch]
      }
      if {$group eq "clock"} {
        lassign [box_microns $box] x1 y1
        set distance [expr {hypot($x1 - [lindex $die 0], $y1 - [lindex $die 1])}]
        if {$distance > $clock_corner} {
          lappend faults [format "%s is %.1f um from the southwest corner" $name $distance]
        }
      }
      if {[[[$block getTech] findLayer $layer] getRoutingLevel] > [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]} {
        lappend faults "$name is on $layer, above $top_signal_layer"
      }
    }
  }
  incr checked
}
result pins $faults "$checked signal ports"

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

set faults {}
set limits [open signoff/winterset.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer *= *"([^"]+)"} $limits_text -> limit_layer]} {
  lappend faults "the limits give no routing top_layer"
} elseif {$limit_layer ne $top_signal_layer} {
  lappend faults "the settings route signals up to $top_signal_layer, the limits up to $limit_layer"
}
set tech [$block getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  set low_layer [$tech findLayer $low]
  set high_layer [$tech findLayer $high]
  if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
    lappend faults "layer range $range names an unknown layer"
  } elseif {[$low_layer getRoutingLevel] < 1 || [$high_layer getRoutingLevel] > $top_level} {
    lappend faults "layer range $range leaves Metal1-$top_signal_layer"
  }
}

# Supply wires stay on Metal5 and below, and TopMetal1, so that TopMetal2
# is left to the SoC. The block's supply pins are on TopMetal1.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq "TopMetal2"} {
        lappend faults "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$pin_layers ne "TopMetal1"} {
    lappend faults "[$net getName] has supply pins on {$pin_layers}, not TopMetal1"
  }
}
result layers $faults "signals $signal_layers, clocks $clock_layers, supply pins on TopMetal1"

# --------------------------------------------------------------------------
# SRAM capture registers
# --------------------------------------------------------------------------

# Every data output of a 512-word SRAM drives one register's D input alone,
# within capture_reach of the pin.
set faults {}
set pins 0
set farthest 0.0
foreach master $sram_offset_masters {
  foreach macro [insts_of_master $master] {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_DOUT* $pin]} {
        continue
      }
      incr pins
      set name "[$macro getName]/$pin"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$name drives nothing"
        continue
      }
      set loads {}
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          lappend loads $term
        }
      }
      set load [lindex $loads 0]
      if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm CLK] eq "NULL"} {
        lappend faults "$name drives [llength $loads] pins, not one register's D"
        continue
      }
      lassign [$iterm getAvgXY] - pin_x pin_y
      lassign [$load getAvgXY] - load_x load_y
      set distance [microns [expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $capture_reach} {
        lappend faults [format "%s is %.1f um from its register %s" $name $distance [[$load getInst] getName]]
      }
    }
  }
}
if {$pins != 8 * 64 + 2 * 32} {
  lappend faults "$pins data outputs of 512-word SRAMs, not [expr {8 * 64 + 2 * 32}]"
}
result captures $faults [format "%d SRAM data outputs, registers at most %.1f um away (limit %.1f)" $pins $farthest $capture_reach]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set twins {}
foreach {plain scan} $scan_twins {
  lappend twins $scan
  lappend plains $plain
}
set flops {}
set faults {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $twins} {
    lappend flops $inst
  } elseif {$master_name in $plains} {
    lappend faults "[$inst getName] is a plain $master_name"
  }
}

# Scan data inputs reached from a net through buffers and inverters only
proc scan_next {net} {
  set found {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set mterm_name [[$iterm getMTerm] getName]
      if {$mterm_name eq "SCD"} {
        lappend found $inst
      } elseif {[matches_any [[$inst getMaster] getName] $::repeater_cells]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0 && $stage eq "floorplan"} {
  result scan $faults "[llength $flops] scan flip-flops, chains not stitched yet"
} else {
  set lengths {}
  set in_chain 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain < $scan_core_chains ? $scan_core_clock : $scan_host_clock}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_in\[$chain\] is missing or drives nothing"
      lappend lengths 0
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      lassign [scan_next $net] next ports
      if {[llength $next] == 0} {
        if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends after $length flip-flops on '[join $ports]', not scan_out\[$chain\]"
        }
        break
      }
      if {[llength $next] > 1 || [llength $ports] > 0} {
        set names {}
        foreach inst $next {
          lappend names [$inst getName]
        }
        lappend faults "chain $chain forks after $length flip-flops, to '[join [concat $names $ports]]'"
        break
      }
      set last [lindex $next 0]
      set root [clock_root [$last findITerm CLK]]
      if {$root ne $clock} {
        lappend faults "chain $chain, [$last getName] is on '$root', not $clock"
      }
      incr length
      if {$length > [llength $flops]} {
        lappend faults "chain $chain loops"
        break
      }
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain stops at [$last getName], whose Q drives nothing"
        break
      }
    }
    if {$last ne "" && [string match $scan_sync_first [$last getName]]} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr in_chain $length
  }
  if {$in_chain != [llength $flops]} {
    lappend faults "[expr {[llength $flops] - $in_chain}] of [llength $flops] scan flip-flops are in no chain"
  }
  set core_lengths [lsort -integer [lrange $lengths 0 [expr {$scan_core_chains - 1}]]]
  if {[lindex $core_lengths end] - [lindex $core_lengths 0] > $scan_balance} {
    lappend faults "core chains range from [lindex $core_lengths 0] to [lindex $core_lengths end] flip-flops"
  }
  result scan $faults "$scan_chains chains of {$lengths} flip-flops"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
