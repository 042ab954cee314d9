# ==========================================================================
# port_timing.tcl  Setup, hold and clock-to-output of sample ports
# ==========================================================================

source flow/config.tcl
source flow/rc.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# --------------------------------------------------------------------------
# Corner, layout and constraints
# --------------------------------------------------------------------------

set corner      [setting PORT_CORNER slow]
set sdc_file    [setting PORT_SDC $results_dir/handoff_model_func.sdc]
set spef_file   [setting PORT_SPEF $results_dir/handoff/winterset_$corner.spef]
set report_file [setting PORT_REPORT $results_dir/port_timing_$corner.txt]

switch -- $corner {
  slow { set corner_libs $lib_files }
  fast { set corner_libs $fast_lib_files }
  default { error "port_timing.tcl: unknown corner $corner" }
}

define_corners $corner
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
read_sdc $sdc_file
corner_rc $corner

# The slew at every input, clocks included, and the load at every output.
# The load is set ahead of the SPEF, since a load set later is not timed
# until the SPEF is read again.
set port_slew 0.1
set port_load 0.02
set_input_transition $port_slew [all_inputs]
set_load $port_load [all_outputs]
read_spef -corner $corner $spef_file

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

# A few ports of each interface, with the end bits of each bus
set sample_ports {
  smp_valid smp_data[0] smp_data[15] smp_ready
  res_valid res_data[0] res_data[31] res_ready
  reg_req reg_addr[0] reg_addr[7] reg_rdata[0] reg_rdata[31] reg_ack
  scan_en scan_in[0] scan_in[15] scan_out[0] scan_out[15]
}

set inputs {}
set outputs {}
foreach name $sample_ports {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "port_timing.tcl: no port $name"
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

set lines [list "corner $corner" "slew $port_slew" "load $port_load"]

# Worst slack of a set of path ends, or "" for none
proc worst_slack {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {kind port clock edge value} {
  if {$value eq ""} {
    lappend ::lines "none $kind $port $clock $edge"
  } else {
    lappend ::lines [format "%s %s %s %s %.6f" $kind $port $clock $edge $value]
  }
}

# --------------------------------------------------------------------------
# Inputs against each clock
# --------------------------------------------------------------------------

# The data leaves the port at the clock's edge at the clock pin, so the
# setup figure is the period less the slack and the hold figure is the
# negative hold slack.
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0.0 -clock $clock [get_ports $inputs]
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup [worst_slack [find_timing_paths -${edge}_from [get_ports $port] \
        -to [get_clocks $clock] -path_delay max]]
      set hold [worst_slack [find_timing_paths -${edge}_from [get_ports $port] \
        -to [get_clocks $clock] -path_delay min]]
      figure setup $port $clock $edge [expr {$setup eq "" ? "" : $period - $setup}]
      figure hold $port $clock $edge [expr {$hold eq "" ? "" : -$hold}]
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
}

# --------------------------------------------------------------------------
# Outputs from each clock
# --------------------------------------------------------------------------

# Arrival at the port after the clock's rising edge at the clock pin, late
# and early
proc arrival {ends side} {
  set found ""
  foreach end $ends {
    set time [get_property $end arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  return $found
}

foreach clock $clocks {
  set_output_delay 0.0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    foreach edge {rise fall} {
      set late [arrival [find_timing_paths -from [get_clocks $clock] \
        -${edge}_to [get_ports $port] -path_delay max] max]
      set early [arrival [find_timing_paths -from [get_clocks $clock] \
        -${edge}_to [get_ports $port] -path_delay min] min]
      figure late $port $clock $edge $late
      figure early $port $clock $edge $early
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

lappend lines end
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "port timing: [expr {[llength $lines] - 4}] figures of [llength $sample_ports] ports at $corner, $report_file"
