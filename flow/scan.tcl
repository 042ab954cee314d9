# ==========================================================================
# scan.tcl  Scan flip-flop swap and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Swap, after the floorplan
# --------------------------------------------------------------------------

# Every flip-flop is rebuilt on its scan twin under the same name, with its
# nets, and its scan enable on scan_en. The scan data input stays open until
# the chains are stitched.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  array set twin $::scan_twins
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists twin([$old_master getName])]} {
      continue
    }
    set new_master [$db findMaster $twin([$old_master getName])]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops"
}

# --------------------------------------------------------------------------
# Stitch, after the first global placement
# --------------------------------------------------------------------------

proc scan_flops {} {
  set twins {}
  foreach {plain scan} $::scan_twins {
    lappend twins $scan
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc compare_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# Takes out the tie cell and buffers that drive a scan output in the RTL.
proc scan_untie_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next "NULL"
    set master [$driver getMaster]
    if {![string match $::tie_pattern [$master getName]]} {
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set core {}
  set host {}
  foreach flop [scan_flops] {
    set root [clock_root [$flop findITerm CLK]]
    if {$root eq $::scan_core_clock} {
      lappend core $flop
    } elseif {$root eq $::scan_host_clock} {
      lappend host $flop
    } else {
      error "scan: [$flop getName] is clocked by no clock port (found '$root')"
    }
  }

  # Core chains in vertical stripes of equal count, west to east. Each chain
  # runs north through the west half of its stripe and back south through
  # the east half, so that both ends are near the test pins.
  set chains {}
  set core [lsort -command compare_x $core]
  set total [llength $core]
  for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $::scan_core_chains}]
    set last [expr {($chain + 1) * $total / $::scan_core_chains - 1}]
    set stripe [lrange $core $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -command compare_y [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -command compare_y [lrange $stripe $half end]]
    lappend chains [concat $west $east]
  }
  set west [lsort -command compare_x $host]
  set half [expr {[llength $west] / 2}]
  lappend chains [concat \
    [lsort -command compare_y [lrange $west 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command compare_y [lrange $west $half end]]]

  # A chain never ends on the first stage of a synchronizer, whose output
  # would then reach a scan output port.
  set index 0
  foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
      if {![string match $::scan_sync_first [[lindex $chain $k] getName]]} {
        break
      }
    }
    if {$k < 0} {
      error "scan: chain $index holds only synchronizer first stages"
    }
    if {$k != $end} {
      set keep [lindex $chain $k]
      set chain [lreplace $chain $k $k]
      lappend chain $keep
    }
    lset chains $index $chain
    incr index
  }

  # Wiring: scan_in to the first flip-flop, each Q to the next SCD, the last
  # Q to scan_out.
  set index 0
  foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $net
    }
    foreach flop $chain {
      [$flop findITerm SCD] connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
      }
    }
    scan_untie_output $out_port
    $out_port connect $net
    puts [format "scan: chain %2d  %-8s %6d flip-flops" $index \
      [expr {$index < $::scan_core_chains ? $::scan_core_clock : $::scan_host_clock}] [llength $chain]]
    incr index
  }
}
