# ==========================================================================
# edit.tcl  Counter clear, edited into the routed release 1.1 database
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/rc.tcl
set_thread_count $threads

set eco_dir   $results_dir
set start_db  $::env(ECO_START)
set cone_file $eco_dir/cones.tcl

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
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
corner_rc {slow fast}
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set scan_flop      sg13g2_sdfrbpq_1
set mux_cell       sg13g2_mux2_1
set clear_cell     sg13g2_nor2b_1
set strobe_cells   {sg13g2_buf_4 sg13g2_buf_2}
set strobe_fanout  8
set leaf_fanout    8
set eco_prefix     eco_

# The new logic is repaired for twice the flow's hold margin, so that the
# routed ECO keeps release 1.1's hold slack of about 0.05 ns.
set eco_hold_margin [expr {2 * $hold_margin}]

# Counter registers of the status map, as synthesis names them
set counter_patterns {
  {u_host.u_core.g_event*.value*$_DFF_PP0_}
  {u_host.u_core.g_lane*.g_port*.g_count.value*$_DFF_PP0_}
}
set counter_bits 32
set counter_count 14

# BUBBLES counts up to LANES issues a cycle, every other counter one event.
set increment_bits [dict create {u_host.u_core.g_event\[7\]} 2]

# The two new registers. The held request goes near the other bits of the
# set, and the clear register to the middle of the counters it drives.
set host_clear  {u_host.u_bus.cfg_clear$_DFFE_PP0P_}
set core_clear  {u_host.u_core.clear_q$_DFF_PP0_}
set host_anchor {u_host.u_bus.cfg_enable$_DFFE_PP0P_}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Antenna diodes are not counted as loads.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

set net_index 0
proc new_net {} {
  while {[$::block findNet "${::eco_prefix}net_$::net_index"] ne "NULL"} {
    incr ::net_index
  }
  set net [odb::dbNet_create $::block "${::eco_prefix}net_$::net_index"]
  incr ::net_index
  touch $net
  return $net
}

set new_insts {}
proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

# Nets whose pins change lose their wires, so that the router redoes them.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# An input port's net, or that of the single buffer which the flow put
# behind the port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set sinks [net_sinks $net]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [pin_net $inst X]
    }
  }
  return $net
}

# Whether a clock net is reached from its port through buffers alone
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------

set start_insts [llength [$block getInsts]]
set status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [$inst getLocation]
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------

# Each new register takes an unused place in the chain just ahead of a
# register of its clock nearby, that register's scan enable, and a clock
# leaf of its tree that is reached through buffers alone and has room.
proc chain_before {inst anchor} {
  set next $anchor
  set scan_in [pin_net $next SCD]
  connect $inst SCD $scan_in
  connect $inst SCE [pin_net $next SCE]
  set scan_out [new_net]
  connect $inst Q $scan_out
  connect $next SCD $scan_out
}

# The chains as the flow stitched them, traced from each scan input through
# Q to SCD, across the buffers and inverter pairs that repair put there
proc scan_chains {} {
  set chains {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    for {set guard 0} {$guard < 100000} {incr guard} {
      set next ""
      set front [list $net]
      while {[llength $front] > 0 && $next eq ""} {
        set front [lassign $front item]
        foreach sink [net_sinks $item] {
          set inst [$sink getInst]
          set master [[$inst getMaster] getName]
          if {[[$sink getMTerm] getName] eq "SCD"} {
            set next $inst
            break
          } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend front [pin_net $inst X]
          } elseif {[string match sg13g2_inv_* $master]} {
            lappend front [pin_net $inst Y]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain $next
      set net [pin_net $next Q]
    }
    lappend chains $chain
  }
  return $chains
}

# A register of the shortest chains of the new register's clock, nearest to
# its place, so that the core chains stay within one flip-flop of each other
proc chain_neighbour {place chains} {
  set best ""
  set best_distance 0
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  set core_lengths [lrange $lengths 0 [expr {$::scan_core_chains - 1}]]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set index 0
  foreach chain $chains {
    set clock [expr {$index < $::scan_core_chains ? $::scan_core_clock : $::scan_host_clock}]
    incr index
    if {$clock ne $::new_clock || ($clock eq $::scan_core_clock && [llength $chain] != $shortest)} {
      continue
    }
    foreach flop $chain {
      set gap [distance [location $flop] $place]
      if {$best eq "" || $gap < $best_distance} {
        set best $flop
        set best_distance $gap
        set best_chain [expr {$index - 1}]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of $::new_clock for a new register"
  }
  puts "eco: chain $best_chain ([llength [lindex $chains $best_chain]] flip-flops) takes the new register ahead of [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  return $best
}

proc clock_leaf {place root} {
  set best ""
  set best_distance 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set sinks [net_sinks $net]
    if {[llength $sinks] == 0 || [llength $sinks] >= $::leaf_fanout} {
      continue
    }
    set registers 0
    set spot ""
    foreach sink $sinks {
      if {[[$sink getMTerm] getName] eq "CLK" && [is_register [$sink getInst]]} {
        incr registers
        set spot [location [$sink getInst]]
      }
    }
    if {$registers != [llength $sinks]} {
      continue
    }
    set gap [distance $place $spot]
    if {$best ne "" && $gap >= $best_distance} {
      continue
    }
    if {[clock_root [lindex $sinks 0]] ne $root || ![ungated_leaf $net]} {
      continue
    }
    set best $net
    set best_distance $gap
  }
  if {$best eq ""} {
    error "eco: no $root clock leaf with room near $place"
  }
  puts "eco: $root clock leaf [$best getName], [llength [net_sinks $best]] sinks, [format %.1f [expr {$best_distance / 1000.0}]] um from the target"
  return $best
}

# The register is placed among the sinks of the leaf nearest to its target,
# so that the leaf's wire and load barely change, and joins the chain ahead
# of one of them.
proc new_register {name place root peer_name chains} {
  set ::new_clock $root
  set peer [find_inst $peer_name]
  set leaf [clock_leaf $place $root]
  set xs {}
  set ys {}
  foreach sink [net_sinks $leaf] {
    lassign [location [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set inst [new_inst $::scan_flop $name $x $y]
  connect $inst CLK $leaf
  connect $inst RESET_B [pin_net $peer RESET_B]
  chain_before $inst [chain_neighbour [list $x $y] $chains]
  return $inst
}

# --------------------------------------------------------------------------
# Cones from the patched synthesis
# --------------------------------------------------------------------------

# The read data of reg_rdata, the held request and the core's clear
# register take their D cones from the synthesis of the patched module.
# Nets of the cone file are new:N, pin:INSTANCE:PIN or port:NAME.
set cone_cells {}
set cone_roots {}
proc eco_cone_cell {name master pins} {
  lappend ::cone_cells [list $name $master $pins]
}
proc eco_cone_root {name master d_ref peer} {
  lappend ::cone_roots [list $name $master $d_ref $peer]
}
source $cone_file

set cone_nets [dict create]
proc cone_net {ref} {
  switch -glob -- $ref {
    new:* {
      if {![dict exists $::cone_nets $ref]} {
        dict set ::cone_nets $ref [new_net]
      }
      return [dict get $::cone_nets $ref]
    }
    pin:* {
      regexp {^pin:(.*):([A-Z_]+)$} $ref -> name pin
      set net [pin_net [find_inst $name] $pin]
      if {$net eq "NULL"} {
        error "eco: $ref has no net"
      }
      touch $net
      return $net
    }
    port:* {
      set net [port_net [string range $ref 5 end]]
      touch $net
      return $net
    }
    default {
      error "eco: unknown net reference $ref"
    }
  }
}

# The two new registers first, since cones read them
set counters {}
foreach inst [$block getInsts] {
  foreach pattern $counter_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend counters $inst
    }
  }
}
if {[llength $counters] != $counter_bits * $counter_count} {
  error "eco: [llength $counters] counter registers, expected [expr {$counter_bits * $counter_count}]"
}
set sx 0
set sy 0
foreach counter $counters {
  lassign [location $counter] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set counter_middle [list [expr {$sx / [llength $counters]}] [expr {$sy / [llength $counters]}]]

set chains [scan_chains]
set chain_lengths {}
foreach chain $chains {
  lappend chain_lengths [llength $chain]
}
puts "eco: scan chains of $chain_lengths flip-flops"

set created 0
foreach root $cone_roots {
  lassign $root name master d_ref peer
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  if {$name eq $host_clear} {
    new_register $name [location [find_inst $host_anchor]] $scan_host_clock $peer $chains
  } elseif {$name eq $core_clear} {
    new_register $name $counter_middle $scan_core_clock $peer $chains
  } else {
    error "eco: the cone file names a register $name that the layout lacks"
  }
  incr created
}
if {$created != 2} {
  error "eco: $created new registers, expected 2"
}

# Old D nets of the replaced cones, for the count below
set replaced {}
foreach root $cone_roots {
  lassign $root name master d_ref peer
  set inst [find_inst $name]
  set old [pin_net $inst D]
  if {$old ne "NULL"} {
    lappend replaced [$old getName]
  }
  set place($name) [location $inst]
}

set cone_count 0
set first_root [lindex $cone_roots 0 0]
foreach cell $cone_cells {
  lassign $cell name master pins
  lassign $place($first_root) x y
  set inst [new_inst $master "$eco_prefix$name" $x $y]
  foreach {pin ref} $pins {
    if {$ref eq "unused"} {
      continue
    }
    connect $inst $pin [cone_net $ref]
  }
  incr cone_count
}
foreach root $cone_roots {
  lassign $root name master d_ref peer
  connect [find_inst $name] D [cone_net $d_ref]
}

# Cells near the root they feed, so that placement starts close
foreach root $cone_roots {
  lassign $root name master d_ref peer
  set net [cone_net $d_ref]
  set front [list $net]
  set seen [dict create]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match "$eco_prefix*" [$inst getName]] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lassign $place($name) x y
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
}
puts "eco: $cone_count cone cells for [llength $cone_roots] registers"

# The old cones stay in place, cut off at the registers' D pins, because
# the frozen placement counts a removed cell as a change. Their cells, the
# flow's buffers included, are counted as those that now drive nothing.
set candidates [dict create]
set front $replaced
while {[llength $front] > 0} {
  set front [lassign $front name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $candidates [$inst getName]]} {
    continue
  }
  dict set candidates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [[$iterm getNet] getName]
    }
  }
}
set dead_cells [dict create]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    if {[dict exists $dead_cells $name]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set dead 0
      }
      foreach sink [net_sinks [$iterm getNet]] {
        if {![dict exists $dead_cells [[$sink getInst] getName]]} {
          set dead 0
        }
      }
    }
    if {$dead} {
      dict set dead_cells $name 1
      set changed 1
    }
  }
}
set unloaded [dict size $dead_cells]
puts "eco: $unloaded cells of the old cones left in place, driving nothing"

# --------------------------------------------------------------------------
# Clear gates
# --------------------------------------------------------------------------

# Registers in the fan-in of a net, through logic alone
proc fanin_registers {net depth} {
  set found [dict create]
  set front [list [list $net 0]]
  set seen [dict create]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net level
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
      continue
    }
    if {$level >= $depth} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [list [$iterm getNet] [expr {$level + 1}]]
      }
    }
  }
  return [dict values $found]
}

# Each low bit's increment is the event register in the fan-in of its sum
# that is none of the counter's own bits and no lower bit's increment.
proc increment_net {counter bit} {
  regexp {^(.*)\.value\\\[[0-9]+\\\]} [$counter getName] -> base
  set used {}
  for {set lower 0} {$lower <= $bit} {incr lower} {
    set inst [find_inst "$base.value\\\[$lower\\\]\$_DFF_PP0_"]
    set events {}
    foreach source [fanin_registers [pin_net $inst D] 12] {
      if {[string first "$base.value" [$source getName]] != 0 && [lsearch -exact $used [$source getName]] < 0} {
        lappend events $source
      }
    }
    if {[llength $events] != 1} {
      set names {}
      foreach event $events { lappend names [$event getName] }
      error "eco: bit $lower of $base has [llength $events] event registers in its sum: $names"
    }
    lappend used [[lindex $events 0] getName]
  }
  return [near_copy [pin_net [find_inst [lindex $used end]] Q] [location $counter]]
}

# The copy of a signal nearest to a place, among the nets that buffers and
# inverter pairs of the flow made from it
proc near_copy {net place} {
  set best $net
  set driver [net_driver $net]
  set best_distance [distance [location [$driver getInst]] $place]
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net inverted
    if {!$inverted} {
      set gap [distance [location [[net_driver $net] getInst]] $place]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    foreach sink [net_sinks $net] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend front [list [pin_net $inst X] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend front [list [pin_net $inst Y] [expr {!$inverted}]]
      }
    }
  }
  return $best
}

set gates {}
set low_bits 0
foreach counter $counters {
  regexp {^(.*)\.value\\\[([0-9]+)\\\]} [$counter getName] -> base bit
  set width 1
  if {[dict exists $increment_bits $base]} {
    set width [dict get $increment_bits $base]
  }
  set sum [pin_net $counter D]
  lassign [location $counter] x y
  set loaded [new_net]
  if {$bit < $width} {
    set gate [new_inst $mux_cell "$eco_prefix[$counter getName]_clear" $x $y]
    connect $gate A0 $sum
    connect $gate A1 [increment_net $counter $bit]
    connect $gate X $loaded
    lappend gates [list $gate S]
    incr low_bits
  } else {
    set gate [new_inst $clear_cell "$eco_prefix[$counter getName]_clear" $x $y]
    connect $gate B_N $sum
    connect $gate Y $loaded
    lappend gates [list $gate A]
  }
  connect $counter D $loaded
}
puts "eco: [llength $gates] clear gates, $low_bits with an increment"

# --------------------------------------------------------------------------
# Strobe tree
# --------------------------------------------------------------------------

# Groups of at most strobe_fanout loads by halving along the longer side
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [lindex $item 1] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $items]
  set groups [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $items] / $groups}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    lassign [lindex $item 1] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# A load is {INSTANCE PIN} with its place. Each level buffers groups of
# loads, until the clear register can drive what is left.
set loads {}
foreach item $gates {
  lassign $item inst pin
  lappend loads [list [list $inst $pin] [location $inst]]
}
set level 0
set buffers 0
foreach cell [lreverse $strobe_cells] {
  set next {}
  foreach group [split_groups $loads $strobe_fanout] {
    lassign [centroid $group] x y
    set buffer [new_inst $cell "${eco_prefix}clear_strobe_${level}_[llength $next]" $x $y]
    set net [new_net]
    connect $buffer X $net
    foreach load $group {
      lassign [lindex $load 0] inst pin
      connect $inst $pin $net
    }
    lappend next [list [list $buffer A] [list $x $y]]
    incr buffers
  }
  set loads $next
  incr level
}
if {[llength $loads] > $strobe_fanout} {
  error "eco: [llength $loads] strobe buffers at the top, above $strobe_fanout"
}
set strobe [pin_net [find_inst $core_clear] Q]
foreach load $loads {
  lassign [lindex $load 0] inst pin
  connect $inst $pin $strobe
}
puts "eco: strobe tree of $buffers buffers in $level levels, [llength $loads] at the top"

# --------------------------------------------------------------------------
# Legalization of the new cells alone
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement
global_connect

dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: edited, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Repair of the new logic on global routes
# --------------------------------------------------------------------------

# Every start cell and every net that the edit left alone is held, so that
# repair sizes and buffers only the new logic.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    incr repaired
  }
}
puts "eco: repair added $repaired cells"

puts "eco: [llength $new_insts] cells added, none removed, [dict size $touched] nets to route"
puts "eco: instances [expr {[llength [$block getInsts]]}] against $start_insts at the start, fill removed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] && [dict get $start_place $name] ne [$inst getLocation]} {
    incr moved
    if {$moved <= 10} {
      puts "eco: $name moved from [dict get $start_place $name] to [$inst getLocation]"
    }
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

write_db $eco_dir/7_1_edit.odb
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -digits 3
