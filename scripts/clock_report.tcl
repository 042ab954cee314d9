# ==========================================================================
# clock_report.tcl  Insertion delay, skew and port arrivals of the trees
# ==========================================================================

source flow/config.tcl
source flow/rc.tcl

# --------------------------------------------------------------------------
# Mode, corner, layout and limits
# --------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode      [setting CLOCK_MODE func]
set corner    [setting CLOCK_CORNER slow]
set def_file  [setting CLOCK_DEF $results_dir/final.def]
set spef_file [setting CLOCK_SPEF $results_dir/final_$corner.spef]
set sdc_mode  [setting CLOCK_SDC constraints/$mode.sdc]

# Insertion delay and skew of core_clk, and the distance of each port
# register from the mean arrival of its clock, in ns
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_limit      [setting CLOCK_SKEW_LIMIT 0.6]
set port_limit      [setting CLOCK_PORT_LIMIT 0.3]

switch -- $corner {
  slow { set corner_libs $lib_files }
  typ  { set corner_libs $typ_lib_files }
  fast { set corner_libs $fast_lib_files }
  default { error "clock_report.tcl: unknown corner $corner" }
}

# A database of an earlier stage may be given instead, with its wires
# estimated from the placement.
set db_file [setting CLOCK_DB ""]
define_corners $corner
foreach lib $corner_libs {
  read_liberty $lib
}
if {$db_file ne ""} {
  read_db $db_file
  set layout_source "$db_file, estimated wires"
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def_file
  set layout_source "$def_file, $spef_file"
}
set ::clock_tree_built 1
read_sdc $sdc_mode
set_propagated_clock [all_clocks]
corner_rc $corner
if {$db_file ne ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $spef_file
}
set block [ord::get_db_block]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

puts "clock report: mode $mode, corner $corner, $layout_source"

# --------------------------------------------------------------------------
# Clock networks
# --------------------------------------------------------------------------

# Walks forward from a clock port through buffers, inverters and clock
# gates. Returns the sink pins (register and SRAM clock pins) and every pin
# of the tree.
proc clock_network {port} {
  set sinks {}
  set pins {}
  set queue [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [$master getName]
      set mterm_name [[$iterm getMTerm] getName]
      set repeater [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name] && $mterm_name eq "A"}]
      set gate [expr {[regexp {gcp} $master_name] && $mterm_name eq "CLK"}]
      if {$repeater || $gate} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks [list $name [$master isBlock]]
      }
    }
  }
  return [list $sinks $pins]
}

# Early and late arrival of the rising edge at a pin
proc arrivals {name} {
  set pin [get_pins $name]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Port registers of a clock: those that the ports' paths start or end at
proc port_registers {patterns} {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set pins {}
  if {[llength $inputs] > 0} {
    set pins [concat $pins [get_fanout -from $inputs -flat -endpoints_only]]
  }
  if {[llength $outputs] > 0} {
    set pins [concat $pins [get_fanin -to $outputs -flat -startpoints_only]]
  }
  set found {}
  foreach pin $pins {
    set name [get_property $pin full_name]
    if {[string first / $name] >= 0} {
      lappend found [string map {\\ {}} [file dirname $name]]
    }
  }
  return [lsort -unique $found]
}

# --------------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------------

set clock_pins {}
set sink_pins [dict create]
set worst_sink {0.0 none}
set ports {
  core_clk {smp_* res_*}
  host_clk {reg_*}
}
foreach {clock patterns} $ports {
  lassign [clock_network $clock] sinks pins
  set clock_pins [concat $clock_pins $pins]
  foreach sink $sinks {
    dict set sink_pins [lindex $sink 0] 1
  }
  set latest 0.0
  set earliest ""
  set register_sum 0.0
  set registers 0
  set middle_of [dict create]
  set first ""
  set last ""
  set first_sink ""
  set last_sink ""
  set macros {}
  foreach sink $sinks {
    lassign $sink name is_macro
    lassign [arrivals $name] early late
    set middle [expr {($early + $late) / 2.0}]
    # STA and the database escape bus brackets differently, so keys go
    # without backslashes on both sides.
    dict set middle_of [string map {\\ {}} [file dirname $name]] $middle
    set latest [expr {max($latest, $late)}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    if {$first_sink eq "" || $middle < [lindex $first_sink 0]} {
      set first_sink [list $middle $name]
    }
    if {$last_sink eq "" || $middle > [lindex $last_sink 0]} {
      set last_sink [list $middle $name]
    }
    if {$is_macro} {
      lappend macros [list $middle $name]
      continue
    }
    set register_sum [expr {$register_sum + $middle}]
    incr registers
    if {$first eq "" || $middle < [lindex $first 0]} {
      set first [list $middle $name]
    }
    if {$last eq "" || $middle > [lindex $last 0]} {
      set last [list $middle $name]
    }
  }
  set mean [expr {$register_sum / $registers}]

  # Skew is taken over every sink, register and SRAM clock pins alike
  set skew [expr {[lindex $last_sink 0] - [lindex $first_sink 0]}]
  set register_skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts [format "%-9s %6d sinks  insertion %.3f ns (earliest %.3f)  skew %.3f ns  mean %.3f ns" \
    $clock [llength $sinks] $latest $earliest $skew $mean]
  puts [format "  earliest sink     %.3f ns %s" {*}$first_sink]
  puts [format "  latest sink       %.3f ns %s" {*}$last_sink]
  puts [format "  registers alone   %.3f ns skew, %.3f to %.3f ns" $register_skew [lindex $first 0] [lindex $last 0]]
  puts [format "  earliest register %.3f ns %s" {*}$first]
  puts [format "  latest register   %.3f ns %s" {*}$last]
  foreach macro [lsort -real -index 0 $macros] {
    puts [format "  SRAM clock        %.3f ns, %+.3f ns from the mean, %s" [lindex $macro 0] \
      [expr {[lindex $macro 0] - $mean}] [lindex $macro 1]]
  }
  if {$clock eq "core_clk"} {
    if {$latest > $insertion_limit} {
      fault [format "%s insertion delay %.3f ns is over %.3f ns" $clock $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fault [format "%s skew %.3f ns is over %.3f ns" $clock $skew $skew_limit]
    }
  }

  # Port registers against the mean
  foreach pattern $patterns {
    set worst 0.0
    set worst_name ""
    set count 0
    foreach inst [port_registers [list $pattern]] {
      if {![dict exists $middle_of $inst]} {
        continue
      }
      set offset [expr {[dict get $middle_of $inst] - $mean}]
      incr count
      if {abs($offset) > abs($worst) || $worst_name eq ""} {
        set worst $offset
        set worst_name $inst
      }
      if {abs($offset) > $port_limit} {
        fault [format "%s register %s is %+.3f ns from the mean of %s" $pattern $inst $offset $clock]
      }
    }
    puts [format "  %-7s %4d port registers, furthest %+.3f ns from the mean (%s)" \
      $pattern $count $worst $worst_name]
  }
}

# Late arrival at the end of each trunk stage, the last one being the tap
set stages {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_buf_* [$inst getName]]} {
    lappend stages [$inst getName]
  }
}
foreach name [lsort -dictionary $stages] {
  puts [format "  trunk %-16s %.3f ns" $name [lindex [arrivals $name/X] 1]]
}

# --------------------------------------------------------------------------
# Clock slew
# --------------------------------------------------------------------------

# A limit on clock-path slew in the mode's constraints is checked at every
# pin of the trees.
set slew_limit ""
foreach file [list $sdc_mode constraints/winterset.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?} $line -> value] && \
        [string match *-clock_path* $line]} {
      set slew_limit $value
    }
  }
  close $channel
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach name [lsort -unique $clock_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {[dict exists $sink_pins $name] && $slew > [lindex $worst_sink 0]} {
    set worst_sink [list $slew $name]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
    if {$over <= 20} {
      fault [format "clock pin %s slew %.3f ns is over %.3f ns" $name $slew $slew_limit]
    }
  }
}
if {$over > 20} {
  fault "[expr {$over - 20}] more clock pins over the slew limit"
}
puts [format "clock slew at sinks: worst %.3f ns at %s" {*}$worst_sink]
puts [format "clock slew: %d pins, worst %.3f ns at %s, limit %s" \
  [llength [lsort -unique $clock_pins]] $worst_slew $worst_pin \
  [expr {$slew_limit eq "" ? "none in the constraints" : "$slew_limit ns"}]]

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {[llength $faults] > 0} {
  puts "CLOCK REPORT FAIL $mode $corner: [llength $faults] faults"
  exit 1
}
puts "CLOCK REPORT PASS $mode $corner"
