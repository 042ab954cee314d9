# ==========================================================================
# timing_paths.tcl  Hold classes, SRAM input hold and loop setup paths
# ==========================================================================

source flow/config.tcl
source flow/rc.tcl

# --------------------------------------------------------------------------
# Mode, corner and layout
# --------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode        [setting TIMING_MODE func]
set corner      [setting TIMING_CORNER slow]
set def_file    [setting TIMING_DEF $results_dir/final.def]
set spef_file   [setting TIMING_SPEF $results_dir/final_$corner.spef]
set sdc_mode    [setting TIMING_SDC constraints/$mode.sdc]
set report_file [setting TIMING_REPORT $results_dir/timing_paths_${mode}_${corner}.txt]

# Hold paths are reported at the fast corner, the loop's setup paths at the
# slow and typical ones.
switch -- $corner {
  slow    { set corner_libs $lib_files;      set sections setup }
  typ     { set corner_libs $typ_lib_files;  set sections setup }
  fast    { set corner_libs $fast_lib_files; set sections hold }
  default { error "timing_paths.tcl: unknown corner $corner" }
}

define_corners $corner
foreach lib $corner_libs {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set ::clock_tree_built 1

# The exception commands only record their arguments while the constraints
# are read. They are applied once the loop paths have been timed without
# them, so that any change they make to those paths shows.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exceptions {}
foreach command $exception_commands {
  rename ::$command ::held_$command
  proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
}
read_sdc $sdc_mode
foreach command $exception_commands {
  rename ::$command {}
  rename ::held_$command ::$command
}

set_propagated_clock [all_clocks]
corner_rc $corner

# The corner's own SPEF, the nominal extraction with its capacitance scaled
read_spef -corner $corner $spef_file

set report [open $report_file w]
proc out {{line ""}} {
  puts $::report $line
  puts $line
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  out "FAULT $text"
}

out "Timing paths, mode $mode, corner $corner"
out "Layout $def_file with $spef_file, constraints $sdc_mode"

# --------------------------------------------------------------------------
# Names and tables
# --------------------------------------------------------------------------

# STA may escape bus brackets in names, the database never does.
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc ns {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.3f $value]
}

# Prints rows under their headers, each column as wide as its widest entry.
# A column whose alignment is r is set flush right.
proc table {columns rows} {
  set widths {}
  foreach column $columns {
    lappend widths [string length [lindex $column 0]]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat - $width]
  }
  foreach row [concat [list [lmap column $columns {lindex $column 0}]] [list $rule] $rows] {
    set cells {}
    foreach cell $row column $columns width $widths {
      if {[lindex $column 1] eq "r"} {
        lappend cells [format "%*s" $width $cell]
      } else {
        lappend cells [format "%-*s" $width $cell]
      }
    }
    out "  [string trimright [join $cells {  }]]"
  }
  out
}

# Registers named by a register of the RTL, such as u_ctx.stage_valid or
# u_ctx.g_read[0].data_q, whose cells add a bit index or a cell suffix to it
proc registers {names} {
  set patterns {}
  foreach name $names {
    set escaped [string map {[ \\[ ] \\]} $name]
    lappend patterns "$escaped\\\[*" "$escaped\$*"
  }
  return [get_cells -quiet $patterns]
}

proc data_pins {cells} {
  if {[llength $cells] == 0} {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
}

# Every name must find at least one register, so that a renamed register
# fails here instead of leaving a group short. A name may also be a list of
# bit names, of which at least one must be found.
proc named_registers {group names} {
  set found {}
  foreach name $names {
    set cells [registers $name]
    if {[llength [data_pins $cells]] == 0} {
      fault "$group: no register named [lindex $name 0][expr {[llength $name] > 1 ? " and [expr {[llength $name] - 1}] more" : ""}]"
    }
    set found [concat $found $cells]
  }
  return $found
}

proc path_start {end} {
  return [plain [$end startpoint]]
}

proc path_end {end} {
  return [plain [$end pin]]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# --------------------------------------------------------------------------
# Exceptions
# --------------------------------------------------------------------------

# Every exception command of the mode's constraints must have been
# recorded, or the comparison of the loop's slack would miss it.
set exception_lines 0
foreach file [list $sdc_mode constraints/winterset.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp "^\\s*([join $exception_commands |])\\M" $line]} {
      incr exception_lines
    }
  }
  close $channel
}
set exception_counts [dict create]
foreach exception $exceptions {
  dict incr exception_counts [lindex $exception 0]
}
if {[llength $exceptions] < $exception_lines} {
  fault "[llength $exceptions] exception commands recorded, $exception_lines in the constraints"
}

proc apply_exceptions {} {
  foreach exception $::exceptions {
    lassign $exception command arguments
    $command {*}$arguments
  }
}

# ==========================================================================
# Hold
# ==========================================================================

set sram_masters [list $sram_512x64 $sram_256x64 $sram_512x32]

# First stage of a sync_cell, the register that takes the crossing
set sync_first_stage {\.meta(\[[0-9]+\])?\$}

proc hold_class {end} {
  set end_pin [$end pin]
  set end_name [plain $end_pin]
  if {[string first / $end_name] < 0} {
    return "output port"
  }
  set cell [get_cells -of_objects $end_pin]
  if {[get_property $cell ref_name] in $::sram_masters} {
    return "SRAM input"
  }
  if {[string first / [path_start $end]] < 0} {
    return "input port"
  }
  if {[get_property $end_pin lib_pin_name] eq "SCD"} {
    return "scan shift"
  }
  set launch [clock_name [$end startpoint_clock]]
  set capture [clock_name [$end endpoint_clock]]
  if {[regexp $::sync_first_stage [plain $cell]] || $launch ne $capture} {
    return "clock crossing"
  }
  return "register to register"
}

proc hold_section {} {
  out
  out "1. Hold, the 20 worst paths"
  out
  out "  The worst path to each of the 20 endpoints with the least hold or removal"
  out "  slack is listed below, with slack in ns."
  out

  set sync_registers 0
  foreach cell [all_registers -cells] {
    if {[regexp $::sync_first_stage [plain $cell]]} {
      incr sync_registers
    }
  }
  if {$sync_registers == 0} {
    fault "hold: no synchronizer first stage (sync_cell meta) found"
  }

  set ends [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set ends [lrange $ends 0 19]
  if {[llength $ends] == 0} {
    fault "hold: no timed path"
  }
  set rows {}
  set classes [dict create]
  set rank 0
  foreach end $ends {
    set class [hold_class $end]
    dict incr classes $class
    lappend rows [list [incr rank] [ns [get_property $end slack]] [$end check_role] $class \
      "[clock_name [$end startpoint_clock]] to [clock_name [$end endpoint_clock]]" \
      [path_start $end] [path_end $end]]
  }
  table {{# r} {Slack r} {Check l} {Class l} {Clocks l} {Startpoint l} {Endpoint l}} $rows
  set counts {}
  dict for {class count} $classes {
    lappend counts "$class $count"
  }
  out "  Classes: [join $counts {, }]. $sync_registers synchronizer first stages are in the design."
  out

  # SRAM inputs by pin group. The BIST port is tied off in the wrappers and
  # is one group. The bit masks of the sample banks and the candidate SRAM
  # are tied high, so only the groups below must have a timed pin.
  out "2. Hold at the SRAM inputs"
  out
  out "  The least hold slack of each pin group of each SRAM is listed below in ns."
  out "  A group that is tied off shows its value."
  out
  set groups {A_ADDR A_DIN A_BM A_WEN A_REN A_MEN A_DLY A_BIST}
  set timed_groups {A_ADDR A_DIN A_WEN A_REN A_MEN}
  set srams {}
  foreach master $::sram_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend srams [list [plain $cell] $cell]
    }
  }
  if {[llength $srams] == 0} {
    fault "hold: no SRAM found"
  }
  set rows {}
  foreach sram [lsort -dictionary -index 0 $srams] {
    lassign $sram name cell
    set worst [dict create]
    set tied [dict create]
    set worst_pin {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set pin_name [get_property $pin lib_pin_name]
      regsub {\[[0-9]+\]$} $pin_name {} group
      if {[string match A_BIST_* $group]} {
        set group A_BIST
      }
      if {$group ni $groups} {
        fault "hold: $name/$pin_name is in no pin group"
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "INF"} {
        set value [sta::pin_sim_logic_value $pin]
        if {$value ni {0 1}} {
          fault "hold: $name/$pin_name is neither timed nor constant"
        }
        dict lappend tied $group $value
        continue
      }
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      if {$worst_pin eq "" || $slack < [lindex $worst_pin 0]} {
        set worst_pin [list $slack $pin_name]
      }
    }
    set row [list $name]
    foreach group $groups {
      if {[dict exists $worst $group]} {
        lappend row [ns [dict get $worst $group]]
      } elseif {[dict exists $tied $group]} {
        lappend row "tied [join [lsort -unique [dict get $tied $group]] /]"
      } else {
        lappend row none
        fault "hold: $name has no $group pin"
      }
      if {$group in $timed_groups && ![dict exists $worst $group]} {
        fault "hold: $name has no timed $group pin"
      }
    }
    if {$worst_pin eq ""} {
      lappend row - -
    } else {
      lappend row [ns [lindex $worst_pin 0]] [lindex $worst_pin 1]
    }
    lappend rows $row
  }
  set columns {{SRAM l}}
  foreach group $groups {
    lappend columns [list $group r]
  }
  lappend columns {Worst r} {Pin l}
  table $columns $rows
}

# ==========================================================================
# Loop setup
# ==========================================================================

# Loop stages by the registers that they load, numbered by the loop cycle
# of the architecture: the context is read in cycle 1 (R) and written back
# in cycle 9 (R + 8). LANE stands for the lane's det_lane instance and PORT
# for its port of the register file, NAME@K for element K of one of the
# lane's arrays below, and PIPES for that cycle's element of all of them.
# Registers of cycle 8 that drive a port of det_lane carry the port's name
# (wb_valid, wb_data, dec_*), the last elements of the pipes among them, so
# that cycle lists them by those names. The write stage is added per lane below,
# because its entry numbers share one register.
set loop_stages {
  1 {context read, select and bypass}
    {u_ctx.g_read[PORT].data_q LANE.valid_pipe@1 LANE.entry_pipe@1}
  2 {window align, NCO phases}
    {LANE.u_derotate.tap_q LANE.u_derotate.cos_q LANE.u_derotate.sin_q PIPES}
  3 {derotation, filter phase}
    {LANE.u_derotate.xd_re LANE.u_derotate.xd_im LANE.u_filter.g_tap[*].coef_q PIPES}
  4 {filter half sums}
    {LANE.u_filter.low_re_q LANE.u_filter.low_im_q LANE.u_filter.high_re_q LANE.u_filter.high_im_q
     PIPES}
  5 {filter output, predecessors}
    {LANE.u_filter.y_re LANE.u_filter.y_im LANE.u_trellis.take_down_q LANE.u_trellis.pm_q
     PIPES}
  6 {add-compare-select}
    {LANE.u_trellis.acs_pm_q LANE.u_trellis.acs_path_q LANE.u_trellis.gap_q LANE.u_trellis.margin_q
     LANE.u_trellis.best LANE.u_trellis.best_dir LANE.loop_y_re LANE.loop_y_im PIPES}
  7 {metric lift, loop errors}
    {LANE.u_trellis.pm_next LANE.u_trellis.path_next LANE.u_trellis.rel
     LANE.u_loops.phase_prop_q LANE.u_loops.phase_int_q LANE.u_loops.delta_step_q
     LANE.u_loops.lock_q LANE.u_loops.ferr_q LANE.u_loops.dirp_q LANE.u_loops.bit_q
     LANE.best_q LANE.yp_re_next@7 LANE.yp_im_next@7 PIPES}
  8 {loop update, completion}
    {LANE.u_loops.phi_next LANE.u_loops.omega_next LANE.u_loops.delta_next
     LANE.u_loops.lock_next LANE.u_loops.ferr_next LANE.u_loops.dirp_next
     LANE.u_loops.dec_bit LANE.u_loops.done LANE.u_loops.status
     LANE.pm_q LANE.path_q LANE.issue_q LANE.qp_q
     LANE.wb_valid LANE.wb_data LANE.dec_valid LANE.dec_entry LANE.dec_j LANE.dec_rel}
  9 {write-back}
    {u_ctx.g_stage[PORT].data_q u_ctx.stage_valid[PORT]}
}

# Arrays of det_lane, each with its first and last element and its width.
# Synthesis names bit b of element k of name[first:last] by its place in
# the flattened array, last element first: name[(last - k) * width + b].
set lane_arrays {
  valid_pipe {1 8 1}   entry_pipe {1 8 5}   phi_pipe   {2 7 16}  omega_pipe {2 7 16}
  delta_pipe {2 7 12}  issue_pipe {2 7 8}   r_pipe     {2 8 3}   pm_pipe    {2 4 56}
  path_pipe  {2 5 16}  yp_re_pipe {2 6 7}   yp_im_pipe {2 6 7}   qp_pipe    {2 6 2}
  dirp_pipe  {2 6 1}   lock_pipe  {2 6 11}  ferr_pipe  {2 6 4}
  yp_re_next {7 8 7}   yp_im_next {7 8 7}
}

proc element_bits {lane name element} {
  lassign [dict get $::lane_arrays $name] first last width
  if {$element < $first || $element > $last} {
    return [list "$lane.$name@$element"]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$lane.$name\[[expr {($last - $element) * $width + $bit}]\]"
  }
  return $bits
}

# Names of one loop stage, with NAME@K and PIPES written out
proc stage_names {names lane cycle} {
  set result {}
  foreach name $names {
    if {$name eq "PIPES"} {
      set bits {}
      dict for {array shape} $::lane_arrays {
        if {[string match *_pipe $array]} {
          set bits [concat $bits [element_bits $lane $array $cycle]]
        }
      }
      lappend result $bits
    } elseif {[regexp {^LANE\.([a-z_]+)@([0-9]+)$} $name -> array element]} {
      lappend result [element_bits $lane $array $element]
    } else {
      lappend result [string map [list LANE $lane] $name]
    }
  }
  return $result
}

# Starts of the bypass paths into a lane's read register
set bypass_sources {
  {staged write, tag compare} {u_ctx.stage_valid u_ctx.stage_entry u_ctx.g_stage[*].data_q}
  {20-to-1 entry select}      {u_ctx.g_entry[*].value_q}
}

proc worst_setup {from to} {
  set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1 -to $to]
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    if {[$end check_role] ne "setup"} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Worst setup path of each group: slack, arrival, required time, start
# and end, or an empty list where the group has no path
proc group_paths {groups} {
  set found [dict create]
  dict for {key group} $groups {
    lassign $group from to
    set end [worst_setup $from $to]
    if {$end eq ""} {
      dict set found $key {}
      continue
    }
    dict set found $key [list [get_property $end slack] \
      [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end required]] \
      [path_start $end] [path_end $end]]
  }
  return $found
}

proc endpoint_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks [plain $pin] [get_property $pin slack_max]
  }
  return $slacks
}

proc setup_section {} {
  set lanes {}
  foreach cell [registers {u_lane[*].u_unit.valid_pipe}] {
    if {[regexp {^u_lane\[([0-9]+)\]} [plain $cell] -> lane]} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -integer -unique $lanes]
  if {[llength $lanes] == 0} {
    fault "setup: no detector lane found"
  }

  # The write stage holds one entry number per port, each port taking an
  # equal slice of stage_entry.
  set entry_bits [llength [data_pins [registers u_ctx.stage_entry]]]
  set ports [llength [data_pins [registers u_ctx.stage_valid]]]
  if {$ports == 0 || $entry_bits % $ports != 0} {
    fault "setup: u_ctx.stage_entry has $entry_bits bits for $ports write ports"
    set ports 1
  }
  set entry_width [expr {$entry_bits / $ports}]

  # Groups: the bypass paths, then each loop stage of each lane
  set groups [dict create]
  set all_pins {}
  foreach lane $lanes {
    set read_pins [data_pins [named_registers "lane $lane read" [list "u_ctx.g_read\[$lane\].data_q"]]]
    dict set groups [list bypass $lane all] [list {} $read_pins]
    foreach {source names} $::bypass_sources {
      dict set groups [list bypass $lane $source] [list [named_registers "lane $lane $source" $names] $read_pins]
    }
    foreach {cycle work names} $::loop_stages {
      set names [stage_names [string map [list PORT $lane] $names] "u_lane\[$lane\].u_unit" $cycle]
      if {$cycle == 9} {
        for {set bit 0} {$bit < $entry_width} {incr bit} {
          lappend names "u_ctx.stage_entry\[[expr {$lane * $entry_width + $bit}]\]"
        }
      }
      set pins [data_pins [named_registers "lane $lane stage $cycle" $names]]
      dict set groups [list loop $lane $cycle] [list {} $pins]
      set all_pins [concat $all_pins $pins]
    }
  }

  # Timing without the exceptions, then with them
  set free_paths [group_paths $groups]
  set free_slacks [endpoint_slacks $all_pins]
  apply_exceptions
  set paths [group_paths $groups]
  set slacks [endpoint_slacks $all_pins]

  dict for {key path} $paths {
    if {[llength $path] == 0} {
      fault "setup: [join $key { }] has no timed path"
    }
  }

  out
  out "3. Setup through the context bypass"
  out
  out "  The worst setup path into the read register of each lane is listed below,"
  out "  from any start and from the two halves of the read. Times are in ns, and"
  out "  the slack is also given with the exceptions of the constraints left out."
  out
  set rows {}
  foreach lane $lanes {
    foreach source [concat [list all] [dict keys $::bypass_sources]] {
      set path [dict get $paths [list bypass $lane $source]]
      set free [dict get $free_paths [list bypass $lane $source]]
      lassign $path slack arrival required start end
      lappend rows [list $lane [expr {$source eq "all" ? "any start" : $source}] \
        [ns $slack] [ns [lindex $free 0]] [ns $arrival] [ns $required] $start $end]
    }
  }
  table {{Lane r} {Paths from l} {Slack r} {{No exceptions} r} {Arrival r} {Required r} {Startpoint l} {Endpoint l}} $rows

  out "4. Setup of the nine-cycle loop"
  out
  out "  The worst setup path into the registers of each loop cycle is listed below."
  out
  set rows {}
  foreach lane $lanes {
    foreach {cycle work names} $::loop_stages {
      set path [dict get $paths [list loop $lane $cycle]]
      set free [dict get $free_paths [list loop $lane $cycle]]
      lassign $path slack arrival required start end
      lappend rows [list $lane $cycle $work [ns $slack] [ns [lindex $free 0]] [ns $arrival] [ns $required] $start $end]
    }
  }
  table {{Lane r} {Cycle r} {Stage l} {Slack r} {{No exceptions} r} {Arrival r} {Required r} {Startpoint l} {Endpoint l}} $rows

  # Exceptions against every endpoint of the loop
  set changed {}
  dict for {pin slack} $slacks {
    set free [dict get $free_slacks $pin]
    if {$slack ne $free && ($slack eq "INF" || $free eq "INF" || abs($slack - $free) > 1e-6)} {
      lappend changed [list $pin $free $slack]
    }
  }
  dict for {key path} $paths {
    if {[lrange $path 0 4] ne [lrange [dict get $free_paths $key] 0 4]} {
      lappend changed [list [join $key { }] [lindex [dict get $free_paths $key] 0] [lindex $path 0]]
    }
  }
  set counts {}
  dict for {command count} $::exception_counts {
    lappend counts "$count $command"
  }
  set listed [expr {[llength $counts] == 0 ? "no exception" : [join $counts {, }]}]
  out "5. Exceptions"
  out
  out "  The constraints hold $listed. The loop has [dict size $slacks] endpoints."
  if {[llength $changed] == 0} {
    out "  Every endpoint and every worst path above has the same setup slack with"
    out "  and without the exceptions, so no exception touches the bypass or the loop."
  } else {
    foreach item [lrange $changed 0 9] {
      lassign $item name free slack
      fault "setup: exception changes $name from [ns $free] to [ns $slack] ns"
    }
    if {[llength $changed] > 10} {
      fault "setup: exceptions change [expr {[llength $changed] - 10}] more loop endpoints or paths"
    }
  }
  out
}

# ==========================================================================
# Sections and result
# ==========================================================================

if {"setup" ni $sections} {
  apply_exceptions
}
foreach section $sections {
  ${section}_section
}

if {[llength $faults] > 0} {
  out "TIMING PATHS FAIL $mode $corner: [llength $faults] faults"
  close $report
  exit 1
}
out "TIMING PATHS PASS $mode $corner"
close $report
