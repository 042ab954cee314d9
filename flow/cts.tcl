# ==========================================================================
# cts.tcl  Clock trunk, branches, gated trees and timing repair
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
read_db $results_dir/3_place.odb
read_sdc $sdc_file
corner_rc {slow fast}
set_dont_use $dont_use_cells
if {[info commands layout_hook] ne ""} {
  layout_hook cts_start {}
}

set block [ord::get_db_block]
set db [ord::get_db]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# Splits a list of {iterm x y} into groups whose longer side is at most
# span, halving along the longer side each time.
proc split_by_span {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $span} {
    return [list $sinks]
  }
  set half [expr {[llength $sinks] / 2}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  return [concat \
    [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_by_span [lrange $sorted $half end] $span]]
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc add_cell {master_name name net_in net_out x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      set input [$mterm getName]
    }
  }
  [$inst findITerm $input] connect $net_in
  [$inst findITerm $output] connect $net_out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Mean arrival of a sample of the pins, late at the slow corner
proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [get_pins [lindex $pins $index]]
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# Latest late arrival of the pins at the slow corner
proc latest_arrival {pins} {
  set latest 0.0
  foreach name $pins {
    set time [get_property [get_pins $name] arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# A gate whose registers spread wider than gate_span is copied onto the same
# inputs, one copy for each group within that span, and each copy is placed
# at its group's centroid. Every other gate is moved to its registers'
# centroid, since placement leaves it where its enable logic pulls it.
set copies 0
set split_gates 0
set gate_master [$db findMaster $clock_gate_cell]
set gates [insts_of_master $clock_gate_cell]
foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} {
    continue
  }
  set loads [net_loads $out_net]
  set groups [split_by_span [lmap iterm $loads {sink_point $iterm}] [dbu $gate_span]]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    foreach input {CLK GATE SCE} {
      [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
    }
    set net [odb::dbNet_create $block "[$out_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    move_loads [lmap sink $group {lindex $sink 0}] $net
    lassign [centroid $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  if {[llength $groups] > 1} {
    incr split_gates
  }
}
global_connect
puts "clock gates: $split_gates of [llength $gates] split, $copies copies added"

# --------------------------------------------------------------------------
# Sink groups
# --------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The tap is the centroid of the registers of the lanes and register file.
set tap_sinks {}
foreach iterm [net_loads $clock_net] {
  set name [[$iterm getInst] getName]
  foreach pattern $tap_units {
    if {[string match $pattern $name]} {
      lappend tap_sinks [sink_point $iterm]
      break
    }
  }
}
foreach gate [insts_of_master $clock_gate_cell] {
  set name [$gate getName]
  foreach pattern $tap_units {
    if {[string match $pattern $name]} {
      lappend tap_sinks [sink_point [$gate findITerm GCLK]]
      break
    }
  }
}
lassign [centroid $tap_sinks] tap_x tap_y

# Sample banks with their channel registers go to the column branch, and
# every other sink west of the column to the west branch.
set branch_sinks [dict create west {} column {} tap {}]
foreach iterm [net_loads $clock_net] {
  set inst [$iterm getInst]
  lassign [sink_point $iterm] - x y
  if {[bank_index [$inst getName]] >= 0} {
    dict lappend branch_sinks column $iterm
  } elseif {$x < [dbu $column_x]} {
    dict lappend branch_sinks west $iterm
  } else {
    dict lappend branch_sinks tap $iterm
  }
}
foreach branch {west column tap} {
  puts [format "branch %-6s %6d sinks" $branch [llength [dict get $branch_sinks $branch]]]
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# Buffers every trunk_step along the way east at the pin's height, then
# north to the tap. The last one is the tap buffer.
set east_length [expr {$tap_x - $pin_x}]
set length [expr {$east_length + abs($tap_y - $pin_y)}]
set places {}
for {set distance [dbu $trunk_first]} {$distance < $length - [dbu $trunk_step] / 4} \
    {set distance [expr {$distance + [dbu $trunk_step]}]} {
  lappend places $distance
}
lappend places $length

set trunk_nets [list $clock_net]
set trunk_cells {}
set net_in $clock_net
set index 0
foreach distance $places {
  if {$distance <= $east_length} {
    set x [expr {$pin_x + $distance}]
    set y $pin_y
  } else {
    set x $tap_x
    set y [expr {$pin_y + ($tap_y > $pin_y ? 1 : -1) * ($distance - $east_length)}]
  }
  set net_out [odb::dbNet_create $block clk_trunk_$index]
  lappend trunk_cells [add_cell $trunk_buffer clk_trunk_buf_$index $net_in $net_out $x $y]
  lappend trunk_nets $net_out
  set net_in $net_out
  incr index
}
puts [format "trunk: %d buffers over %.0f um, tap at %.1f %.1f" \
  [llength $trunk_cells] [microns $length] [microns $tap_x] [microns $tap_y]]

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# Each branch root stands next to the trunk buffer nearest the centroid of
# its sinks, on that buffer's output. The tap's sinks hang on the last
# trunk net.
set tree_nets {}
set branch_roots [dict create]
set spine_cells {}
foreach branch {west column} {
  set sinks [dict get $branch_sinks $branch]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [centroid [lmap iterm $sinks {sink_point $iterm}]] x y
  set nearest 0
  set best ""
  foreach cell [lrange $trunk_cells 0 end-1] {
    lassign [$cell getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [lsearch -exact $trunk_cells $cell]
    }
  }
  lassign [[lindex $trunk_cells $nearest] getLocation] cell_x cell_y
  set net [odb::dbNet_create $block clk_$branch]
  set root [add_cell $branch_buffer clk_${branch}_root [lindex $trunk_nets [expr {$nearest + 1}]] $net \
    [expr {$cell_x + [dbu 10.0]}] $cell_y]
  puts "branch $branch: root beside trunk buffer $nearest"
  if {$branch ne "column"} {
    move_loads $sinks $net
    dict set branch_roots $branch $root
    lappend tree_nets $net
    continue
  }

  # The column's root feeds a spine up the column's east side, with a root
  # of its own at the mouth of each pin channel for the channel's banks.
  # A tree over the whole column ran its nets across the SRAMs, which the
  # router took round the long way, and its registers arrived 0.45 ns
  # later than the tree stage had them (run speed-01).
  set column_x2 0
  set channel_y [dict create]
  foreach inst [insts_of_master $sram_512x64] {
    set index [bank_index [$inst getName]]
    set box [$inst getBBox]
    set column_x2 [expr {max($column_x2, [$box xMax])}]
    set edge [expr {$index % 2 ? [$box yMin] : [$box yMax]}]
    dict lappend channel_y [expr {$index / 2}] $edge
  }
  set spine_x [expr {$column_x2 + [dbu $spine_aside]}]
  set channel_sinks [dict create]
  foreach iterm $sinks {
    dict lappend channel_sinks [expr {[bank_index [[$iterm getInst] getName]] / 2}] $iterm
  }
  set feed $net
  set spine_names [list [$net getName]]
  foreach channel [lsort -integer [dict keys $channel_sinks]] {
    set y [expr {([tcl::mathfunc::min {*}[dict get $channel_y $channel]] + [tcl::mathfunc::max {*}[dict get $channel_y $channel]]) / 2}]
    set spine_net [odb::dbNet_create $block clk_spine_$channel]
    lappend spine_cells [add_cell $branch_buffer clk_spine_${channel}_buf $feed $spine_net $spine_x $y]
    set channel_net [odb::dbNet_create $block clk_channel_$channel]
    set channel_root [add_cell $branch_buffer clk_channel_${channel}_root $spine_net $channel_net \
      [expr {$spine_x - [dbu $spine_aside]}] $y]
    move_loads [dict get $channel_sinks $channel] $channel_net
    dict set branch_roots channel_$channel $channel_root
    dict set branch_sinks channel_$channel [dict get $channel_sinks $channel]
    lappend tree_nets $channel_net
    set feed $spine_net
    lappend spine_names [$spine_net getName]
    puts [format "branch column: channel %d root at %.1f %.1f um, %d sinks" $channel \
      [microns [expr {$spine_x - [dbu $spine_aside]}]] [microns $y] [llength [dict get $channel_sinks $channel]]]
  }
  lappend spine_cells $root
}
move_loads [dict get $branch_sinks tap] [lindex $trunk_nets end]
lappend tree_nets [lindex $trunk_nets end]
global_connect

# The trunk gets double width and spacing on its own layers.
create_ndr -name $trunk_rule \
  -width [list [string map {- :} $trunk_layers] *2] \
  -spacing [list [string map {- :} $trunk_layers] *2]
set trunk_names {}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
  lappend trunk_names [$net getName]
}
# The spine runs on the trunk's layers too. On the layers of the
# estimate's mean clock wire its nets came out 0.36 ns slower than routed
# (release run release-2.0), so the padding made the channels' registers
# the earliest of the clock.
set layer_names $trunk_names
if {[info exists spine_names]} {
  set layer_names [concat $layer_names $spine_names]
}
if {[info commands layout_hook] ne ""} {
  layout_hook cts_trunk [list $layer_names $trunk_layers]
}
detailed_placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Each gate drives a tree of its own, built first so that the trees above
# see its delay and balance the gated registers against the free ones.
# The gated trees are built by the registers' places alone (-no_timing).
# Left to plan skew on purpose, the builder gave single registers of the
# widely spread gates a leaf buffer each (the context read stage: 148 leaf
# buffers for 155 registers) and 6,244 buffers in all; by place alone it
# took 4,011, and timing repair after the tree met setup (doc/clocking.rst,
# section 1).
set gate_nets {}
foreach gate [insts_of_master $clock_gate_cell] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gate_nets [$net getName]
  }
}
clock_tree_synthesis \
  -clk_nets $gate_nets \
  -buf_list $gated_buffers \
  -root_buf $gated_root_cell \
  -tree_buf [lindex $gated_buffers end] \
  -sink_clustering_buffer $gated_leaf_cells \
  -sink_clustering_size $tree_cluster \
  -max_slew $gated_max_slew \
  -max_skew $tree_max_skew \
  -no_timing \
  -apply_ndr none

# The trees above would otherwise resize the gated trees' buffers to their
# own strongest cell, which runs most of the time behind the enabled gates.
set gated_cells {}
set pending $gate_nets
while {[llength $pending] > 0} {
  set next {}
  foreach name $pending {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      lappend gated_cells [$inst getName]
      lappend next [[[$inst findITerm X] getNet] getName]
    }
  }
  set pending $next
}
set_dont_touch $gated_cells
puts "gated trees: [llength $gate_nets] nets, [llength $gated_cells] buffers"

# The trees from the tap, from each branch root and from the host_clk pin
lappend tree_nets [[$block findBTerm host_clk] getNet]
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $clock_buffers \
  -root_buf $clock_root_cell \
  -sink_clustering_buffer $clock_leaf_cells \
  -sink_clustering_size $tree_cluster \
  -max_slew $clock_max_slew \
  -max_skew $tree_max_skew \
  -apply_ndr root_only
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Branch padding
# --------------------------------------------------------------------------

# Delay cells go in front of each branch root until its registers arrive
# with those of the tap, because port registers and SRAM channels lie in
# the branches.
set tap_pins {}
foreach iterm [dict get $branch_sinks tap] {
  lappend tap_pins [pin_name $iterm]
}
set tap_mean [mean_arrival $tap_pins]
set tap_latest [latest_arrival $tap_pins]
dict for {branch root} $branch_roots {
  set pins {}
  foreach iterm [dict get $branch_sinks $branch] {
    lappend pins [pin_name $iterm]
  }
  set pads 0
  for {set round 0} {$round < 16} {incr round} {
    set gap [expr {$tap_mean - [mean_arrival $pins]}]
    if {$gap < $branch_pad_tolerance} {
      break
    }
    set cell [lindex $branch_pad_cells end-1]
    foreach {candidate delay} $branch_pad_cells {
      if {$gap >= $delay} {
        set cell $candidate
        break
      }
    }
    set root_input [$root findITerm A]
    set feed [$root_input getNet]
    set pad_net [odb::dbNet_create $block clk_${branch}_pad${pads}_net]
    lassign [$root getLocation] x y
    add_cell $cell clk_${branch}_pad$pads $feed $pad_net $x $y
    $root_input disconnect
    $root_input connect $pad_net
    estimate_parasitics -placement
    incr pads
  }
  puts [format "branch %-6s %2d pad cells, mean %.3f ns against %.3f at the tap, latest %.3f against %.3f" \
    $branch $pads [mean_arrival $pins] $tap_mean [latest_arrival $pins] $tap_latest]
}
detailed_placement
global_connect

# --------------------------------------------------------------------------
# Early clocks of the 512-word SRAMs
# --------------------------------------------------------------------------

# A 512-word SRAM reads in 6.4 ns to 6.6 ns at the slow corner, which leaves
# too little of the 7.5 ns period for its capture registers. Each such
# macro's clock pin is therefore moved from its leaf to the latest net of
# its capture registers' common clock path that arrives at least
# sram_clock_offset before their mean, so that little of the two paths lies
# outside their common part. A buffer drives the pin, and delay cells in
# front of it take up the rest of the offset (doc/clocking.rst, section 6).

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets from a clock pin up to the port, the pin's own net first
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend chain $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Late arrival at the slow corner of the net's driver output, 0 at the port
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  set time [get_property [get_pins [pin_name $driver]] arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    error "cts.tcl: no arrival at [pin_name $driver]"
  }
  return $time
}

# A place just outside the halo at a macro pin
proc outside_pin {macro iterm} {
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts.tcl: no place for [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set gap [dbu [expr {$::sram_halo + 1.0}]]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    return [list $x [expr {[$box yMin] - $gap - [dbu $::row_height]}]]
  }
  return [list $x [expr {[$box yMax] + $gap}]]
}

# The way from a point to a pin as corners: for a bank of the column it
# runs up the nearer side of the column and in along the bank's channel,
# since the estimate, like the router, takes a wire over a macro the long
# way round; otherwise it turns once.
proc branch_way {x y pin_x pin_y bank} {
  if {!$bank} {
    return [list $x $y $x $pin_y $pin_x $pin_y]
  }
  lassign $::column_box x1 y1 x2 y2
  set side [expr {abs($x - $x1) < abs($x - $x2) ? $x1 - [dbu $::sram_branch_aside] : $x2 + [dbu $::sram_branch_aside]}]
  return [list $x $y $side $y $side $pin_y $pin_x $pin_y]
}

# Points every step along a way of corners
proc way_points {corners step} {
  set points {}
  set length 0.0
  set legs {}
  for {set index 0} {$index + 3 < [llength $corners]} {incr index 2} {
    lassign [lrange $corners $index [expr {$index + 3}]] x1 y1 x2 y2
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend legs [list $x1 $y1 $x2 $y2 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {int(ceil($length / $step))}]
  for {set stage 1} {$stage < $count} {incr stage} {
    set at [expr {$length * $stage / $count}]
    foreach leg $legs {
      lassign $leg x1 y1 x2 y2 size
      if {$at <= $size || $leg eq [lindex $legs end]} {
        set share [expr {$size > 0 ? min(1.0, $at / $size) : 0.0}]
        lappend points [list [expr {int($x1 + ($x2 - $x1) * $share)}] [expr {int($y1 + ($y2 - $y1) * $share)}]]
        break
      }
      set at [expr {$at - $size}]
    }
  }
  return $points
}

# A head buffer beside the split's driver, repeaters every
# sram_branch_step along the way, and the buffer at the macro pin; returns
# the cells
proc sram_branch {split macro_net pin_place name bank} {
  set block [ord::get_db_block]
  lassign $pin_place pin_x pin_y
  set driver [net_driver $split]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign $pin_place x y
  }
  set feed [odb::dbNet_create $block ${name}_feed]
  set cells [list [add_cell $::sram_branch_head ${name}_head $split $feed $x $y]]
  set stage 0
  foreach point [way_points [branch_way $x $y $pin_x $pin_y $bank] [dbu $::sram_branch_step]] {
    incr stage
    set next [odb::dbNet_create $block ${name}_stage$stage]
    lappend cells [add_cell $::sram_branch_head ${name}_repeater$stage $feed $next {*}$point]
    set feed $next
  }
  lappend cells [add_cell $::sram_clock_buffer ${name}_buf $feed $macro_net $pin_x $pin_y]

  # The branch's long nets go on the trunk's layers, as the spine's do
  set nets {}
  foreach inst [lrange $cells 0 end-1] {
    lappend nets [[[$inst findITerm X] getNet] getName]
  }
  if {[info commands layout_hook] ne ""} {
    layout_hook cts_trunk [list $nets $::trunk_layers]
  }
  return $cells
}

proc remove_branch {cells macro_net} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $macro_net} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# The column of sample banks, which branches go round
set column_box {}
foreach inst [insts_of_master $sram_512x64] {
  set box [$inst getBBox]
  if {$column_box eq ""} {
    set column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $column_box x1 y1 x2 y2
  set column_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}

# No SRAM clock may come earlier than the latest register less the skew
# room, so that the skew over every sink stays within its limit.
set register_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set name [get_property $pin full_name]
  set inst [$block findInst [string map {\\ {}} [file dirname $name]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend register_pins $name
  }
}
set register_latest [latest_arrival $register_pins]
set sram_floor [expr {$register_latest - $sram_skew_room}]
puts [format "sram clocks: latest of %d registers %.3f ns, no SRAM clock before %.3f ns" \
  [llength $register_pins] $register_latest $sram_floor]

set sram_offsets {}
foreach master $sram_offset_masters {
  foreach macro [insts_of_master $master] {
    set macro_name [$macro getName]
    set clock_pin [$macro findITerm A_CLK]
    set captures [lmap name [dict get [capture_cone $macro] registers] {[$block findInst $name] findITerm CLK}]
    if {[llength $captures] == 0} {
      error "cts.tcl: no capture register found for $macro_name"
    }
    set capture_mean [mean_arrival [lmap iterm $captures {pin_name $iterm}]]
    set target [expr {max($capture_mean - $sram_clock_offset, $sram_floor)}]

    # Nets common to every capture register's clock path, latest first
    set chains [lmap iterm $captures {clock_chain $iterm}]
    set common {}
    foreach net [lindex $chains 0] {
      set shared 1
      foreach chain [lrange $chains 1 end] {
        if {[lsearch -exact $chain $net] < 0} {
          set shared 0
          break
        }
      }
      if {$shared} {
        lappend common $net
      }
    }

    # The latest of them, short of the trunk and with a free load, from
    # which the branch reaches the pin by the target
    set safe [string map {[ _ ] _ . _ \\ {}} $macro_name]
    set macro_net [odb::dbNet_create $block clk_sram_${safe}]
    $clock_pin disconnect
    $clock_pin connect $macro_net
    set pin_place [outside_pin $macro $clock_pin]
    set bank [expr {$master eq $sram_512x64}]
    set split ""
    set best ""
    foreach net $common {
      if {[$net getName] in $trunk_names} {
        break
      }
      set loads [llength [net_loads $net]]
      set start [net_arrival $net]
      if {$loads >= $tree_max_fanout || $start > $target} {
        puts [format "sram clock %-36s %-26s %d loads, %.3f ns, passed over" $macro_name [$net getName] $loads $start]
        continue
      }
      set cells [sram_branch $net $macro_net $pin_place clk_sram_${safe} $bank]
      estimate_parasitics -placement
      set arrival [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]
      puts [format "sram clock %-36s %-26s %d loads, %.3f ns, pin %.3f ns against %.3f" \
        $macro_name [$net getName] $loads $start $arrival $target]
      if {$arrival <= $target + $sram_offset_tolerance} {
        set split $net
        break
      }
      remove_branch $cells $macro_net
      if {$best eq "" || $arrival < [lindex $best 1]} {
        set best [list $net $arrival]
      }
    }

    # Short of the target from every point, the earliest branch stands and
    # the sign-off's slack on the macro's reads tells the rest.
    if {$split eq ""} {
      if {$best eq ""} {
        error "cts.tcl: no branch point for $macro_name"
      }
      set split [lindex $best 0]
      set cells [sram_branch $split $macro_net $pin_place clk_sram_${safe} $bank]
      estimate_parasitics -placement
      puts [format "sram clock %-36s short of its target by %.3f ns" $macro_name \
        [expr {[get_property [get_pins [pin_name $clock_pin]] arrival_max_rise] - $target}]]
    }
    set levels [lsearch -exact [lindex $chains 0] $split]

    # Delay cells in front of the head take up the rest of the offset
    set head [lindex $cells 0]
    lassign [$head getLocation] split_x split_y
    set pads 0
    for {set round 0} {$round < 16} {incr round} {
      set arrival [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]
      set gap [expr {$target - $arrival}]
      if {$gap < $sram_offset_tolerance} {
        break
      }
      set cell [lindex $branch_pad_cells end-1]
      foreach {candidate delay} $branch_pad_cells {
        if {$gap >= $delay} {
          set cell $candidate
          break
        }
      }
      set head_input [$head findITerm A]
      set pad_net [odb::dbNet_create $block clk_sram_${safe}_pad${pads}_net]
      add_cell $cell clk_sram_${safe}_pad$pads [$head_input getNet] $pad_net $split_x $split_y
      $head_input disconnect
      $head_input connect $pad_net
      estimate_parasitics -placement
      incr pads
    }
    set arrival [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]
    puts [format "sram clock %-36s split %-26s %d levels above its captures, %d cells, %2d pads, clock %.3f ns, captures %.3f ns, offset %.3f ns" \
      $macro_name [$split getName] $levels [llength $cells] $pads $arrival $capture_mean [expr {$capture_mean - $arrival}]]
    lappend sram_offsets $macro_name [expr {$capture_mean - $arrival}]
  }
}
detailed_placement
global_connect

# Repairs keep off the trunk and the branch roots.
set_dont_touch [concat [lmap cell $trunk_cells {$cell getName}] \
  [lmap root [dict values $branch_roots] {$root getName}] [lmap cell $spine_cells {$cell getName}]]
set_dont_touch $trunk_names
write_db $results_dir/4_1_tree.odb

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

puts "clock tree before repair"
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

if {[info commands layout_hook] ne ""} {
  layout_hook cts_repair {}
}
repair_timing -setup -setup_margin $setup_margin

# Long chains of repair buffers on one path are taken out and the path is
# repaired again, since the repair tends to fail on them.
set chained {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set length 1
  set cell $inst
  while 1 {
    set driver ""
    set net [[$cell findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match rebuffer* [$driver getName]] || \
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    incr length
    set cell $driver
  }
  if {$length >= $rebuffer_chain} {
    lappend chained $name
    set cell $inst
    for {set step 1} {$step < $length} {incr step} {
      foreach iterm [[[$cell findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set cell [$iterm getInst]
        }
      }
      lappend chained [$cell getName]
    }
  }
}
set chained [lsort -unique $chained]
puts "repair buffers in chains of $rebuffer_chain or more: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

# Hold at the fast corner, with more margin at the SRAM inputs
set sram_clocks {}
foreach master [list $sram_512x64 $sram_256x64 $sram_512x32] {
  foreach inst [insts_of_master $master] {
    lappend sram_clocks "[$inst getName]/A_CLK"
  }
}
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] [get_pins $sram_clocks]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [get_pins $sram_clocks]

# Repair placed two gates in a bank channel in run signoff-01.
channel_legalize
check_placement
global_connect

write_db $results_dir/4_cts.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock buffers by master, on the free clock and behind the gates, and the
# gates themselves
proc clock_side {iterm gate_master} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_clk host_clk}} {
        return free
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $gate_master} {
      return gated
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set clock_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $clock_gate_cell} {
    dict incr clock_cells "gate $master"
    continue
  }
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set side [clock_side [$inst findITerm A] $clock_gate_cell]
  if {$side ne ""} {
    dict incr clock_cells "$side $master"
  }
}
foreach key [lsort [dict keys $clock_cells]] {
  puts [format "clock cells %-22s %6d" $key [dict get $clock_cells $key]]
}
