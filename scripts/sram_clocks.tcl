# ==========================================================================
# sram_clocks.tcl  Early clocks and read timing of 512-word SRAMs
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/rc.tcl

# --------------------------------------------------------------------------
# Corner, layout and report
# --------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner      [setting SRAM_CORNER slow]
set def_file    [setting SRAM_DEF $results_dir/final.def]
set spef_file   [setting SRAM_SPEF $results_dir/final_$corner.spef]
set sdc_mode    constraints/func.sdc
set report_file [setting SRAM_REPORT $results_dir/sram_clocks_$corner.txt]

set report ""
if {[catch {open $report_file w} channel]} {
  puts "FAULT report $report_file can't be written: $channel"
  set faults [list "report $report_file"]
} else {
  set report $channel
  set faults {}
}

proc out {{line ""}} {
  if {$::report ne ""} {
    puts $::report $line
  }
  puts $line
}

proc fault {text} {
  lappend ::faults $text
  out "FAULT $text"
}

proc finish {} {
  if {[llength $::faults] > 0} {
    out "SRAM CLOCKS FAIL [llength $::faults] faults"
  } else {
    out "SRAM CLOCKS PASS"
  }
  if {$::report ne ""} {
    close $::report
  }
  exit [expr {[llength $::faults] > 0}]
}

out "SRAM clocks, corner $corner"
out "Layout $def_file with $spef_file, constraints $sdc_mode"

switch -- $corner {
  slow    { set corner_libs $lib_files }
  fast    { set corner_libs $fast_lib_files }
  default { fault "unknown corner $corner, slow or fast" }
}
foreach file [list $def_file $spef_file $sdc_mode] {
  if {![file readable $file]} {
    fault "no file $file"
  }
}
if {[llength $faults] > 0} {
  finish
}

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

define_corners $corner
foreach lib $corner_libs {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_mode} message]} {
  fault "constraints $sdc_mode: $message"
  finish
}
set_propagated_clock [all_clocks]
corner_rc $corner
read_spef -corner $corner $spef_file
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Names, times and paths
# --------------------------------------------------------------------------

# STA may escape bus brackets in names, the database always does.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc defined {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ns {value} {
  if {![defined $value]} {
    return -
  }
  return [format %.3f $value]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising-edge arrival at a pin, min or max, or "" where it is undefined
proc arrival {pin min_max} {
  set time [get_property $pin arrival_${min_max}_rise]
  return [expr {[defined $time] ? $time : ""}]
}

# Worst path of a check role into the pins, or ""
proc worst_path {role to {from {}}} {
  if {[llength $to] == 0} {
    return ""
  }
  set options [list -path_delay [expr {$role eq "setup" ? "max" : "min"}] \
    -group_path_count 1 -endpoint_path_count 1 -to $to]
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    if {[$end check_role] ne $role} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Slack and pin of the worst path, or "- none" where there is none
proc slack_and_pin {end} {
  if {$end eq ""} {
    return {- none}
  }
  return [list [ns [get_property $end slack]] [get_property [$end pin] lib_pin_name]]
}

# Cells of a clock path after its first pin, counted by their outputs
proc path_cells {pins} {
  set cells 0
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return $cells
}

# Prints rows under their headers, each column as wide as its widest entry.
# A column whose alignment is r is set flush right.
proc table {columns rows} {
  set widths [lmap column $columns {string length [lindex $column 0]}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [lmap width $widths {string repeat - $width}]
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

# ==========================================================================
# SRAM clocks and read paths
# ==========================================================================

set input_groups {A_ADDR* A_DIN* A_BM* A_WEN A_MEN A_REN}

set macros {}
foreach master $sram_offset_masters {
  set macros [concat $macros [insts_of_master $master]]
}
if {[llength $macros] == 0} {
  fault "no 512-word SRAM found"
}

set rows {}
foreach macro $macros {
  set name [$macro getName]
  set label [plain $name]
  set safe [string map {[ _ ] _ . _ \\ {}} $name]
  set clock_pin [get_pins $name/A_CLK]

  # Macro clock and its branch
  set clock_late [arrival $clock_pin max]
  if {$clock_late eq ""} {
    fault "$label/A_CLK has no arrival"
  }
  set clock_net [[$macro findITerm A_CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getName] ne "clk_sram_$safe"} {
    fault "$label/A_CLK has no branch of its own"
  }

  # Capture registers and their clock arrivals
  set registers [dict get [capture_cone $macro] registers]
  if {[llength $registers] == 0} {
    fault "$label has no capture register"
  }
  set data_pins {}
  set early {}
  set late {}
  foreach register $registers {
    lappend data_pins [get_pins $register/D]
    set clock [get_pins $register/CLK]
    set min [arrival $clock min]
    set max [arrival $clock max]
    if {$min eq "" || $max eq ""} {
      fault "[plain $register]/CLK has no arrival"
      continue
    }
    lappend early $min
    lappend late $max
  }
  set capture_early [mean $early]
  set capture_late  [mean $late]
  set offset ""
  if {$clock_late ne "" && $capture_late ne ""} {
    set offset [expr {$capture_late - $clock_late}]
  }

  # Worst read path: access time, setup time and the common clock point
  set read [worst_path setup $data_pins $clock_pin]
  set read_slack  ""
  set access      ""
  set setup       ""
  set common      ""
  set macro_side  ""
  set macro_cells -
  set reg_side    ""
  set reg_cells   -
  if {$read eq ""} {
    fault "$label has no timed read path"
  } else {
    set read_slack [get_property $read slack]
    set setup [sta::time_sta_ui [$read margin]]
    foreach point [get_property $read points] {
      set pin [get_property $point pin]
      if {[string match A_DOUT* [get_property $pin lib_pin_name]] && $clock_late ne ""} {
        set access [expr {[get_property $point arrival] - $clock_late}]
        break
      }
    }
    if {$access eq ""} {
      fault "$label read path has no access time"
    }

    # Both clock paths from the port, up to the pin where they part
    set launch [lreverse [[$read path] pins]]
    set capture [lreverse [[$read target_clk_path] pins]]
    set shared 0
    while {$shared < [llength $launch] && $shared < [llength $capture] && \
           [lindex $launch $shared] eq [lindex $capture $shared]} {
      incr shared
    }
    set clock_index [lsearch -exact $launch $clock_pin]
    if {$shared == 0 || $clock_index < $shared} {
      fault "$label has no common clock point with its capture registers"
    } else {
      set common_pin [lindex $launch [expr {$shared - 1}]]
      set common [get_full_name $common_pin]
      set common_late [arrival $common_pin max]
      set macro_path [lrange $launch [expr {$shared - 1}] $clock_index]
      set reg_path [lrange $capture [expr {$shared - 1}] end]
      set macro_cells [path_cells $macro_path]
      set reg_cells [path_cells $reg_path]
      set reg_late [arrival [lindex $reg_path end] max]
      if {$common_late eq "" || $reg_late eq ""} {
        fault "$label clock path has no arrival at $common or at its capture register"
      } elseif {$clock_late ne ""} {
        set macro_side [expr {$clock_late - $common_late}]
        set reg_side [expr {$reg_late - $common_late}]
      }
      set heads [lsearch -all -glob [lmap pin $macro_path {get_full_name $pin}] clk_sram_${safe}_head/*]
      if {[llength $heads] == 0} {
        fault "$label branch head clk_sram_${safe}_head is not on its clock path"
      }
    }
    set end_register [get_full_name [get_cells -of_objects [$read pin]]]
    if {[lsearch -exact [lmap register $registers {plain $register}] [plain $end_register]] < 0} {
      fault "$label read path ends at $end_register, no capture register"
    }
  }

  # Hold of the capture registers, setup and hold of the macro inputs
  set capture_hold [worst_path hold $data_pins]
  set inputs {}
  foreach group $input_groups {
    set inputs [concat $inputs [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name =~ $group"]]
  }
  lassign [slack_and_pin [worst_path setup $inputs]] input_setup setup_pin
  lassign [slack_and_pin [worst_path hold $inputs]] input_hold hold_pin
  if {$setup_pin eq "none"} {
    fault "$label has no timed input for setup"
  }
  if {$hold_pin eq "none"} {
    fault "$label has no timed input for hold"
  }
  if {$capture_hold eq ""} {
    fault "$label capture registers have no timed hold path"
  }
  set capture_hold [expr {$capture_hold eq "" ? "" : [get_property $capture_hold slack]}]

  foreach {value text} [list $read_slack "read setup" $input_setup "input setup at $setup_pin" \
                             $input_hold "input hold at $hold_pin" $capture_hold "capture hold"] {
    if {[defined $value] && $value < 0} {
      fault [format "%s %s slack %.3f ns" $label $text $value]
    }
  }

  lappend rows [list $label [expr {$common eq "" ? "none" : $common}] [ns $clock_late] \
    [ns $capture_early] [ns $capture_late] [ns $offset] [ns $macro_side] $macro_cells \
    [ns $reg_side] $reg_cells [ns $read_slack] [ns $access] [ns $setup] \
    $input_setup $setup_pin $input_hold $hold_pin [ns $capture_hold]]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

out
out "  Each 512-word SRAM is listed below with its clock against its capture"
out "  registers, in ns. Arrivals are of the rising edge, derated, and the offset"
out "  is the capture registers' late mean less the macro's late arrival. Both"
out "  branches are late delays from the common point, with their cells. The read"
out "  slack, access and setup times are of the worst A_DOUT path."
out
table {{SRAM l} {{Common point} l} {A_CLK r} {{Capture early} r} {{Capture late} r} {Offset r}
  {{SRAM branch} r} {Cells r} {{Capture branch} r} {Cells r} {{Read slack} r} {Access r} {Setup r}
  {{Input setup} r} {{Setup pin} l} {{Input hold} r} {{Hold pin} l} {{Capture hold} r}} $rows

finish
