#!/usr/bin/env tclsh
# ==========================================================================
# run_xcheck.tcl  Runs the four-state reset check and judges its log
# ==========================================================================

proc usage {} {
  puts stderr "usage: run_xcheck.tcl -log FILE -timeout SECONDS ?-files LIST? ?-input FILE? -- COMMAND..."
  exit 2
}

proc fail {message} {
  puts "XCHECK FAIL  $message"
  exit 1
}

# --------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------

set log_file ""
set time_limit 0
set file_lists {}
set inputs {}
set command {}

while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -log     { set argv [lassign $argv log_file] }
    -timeout { set argv [lassign $argv time_limit] }
    -files   { set argv [lassign $argv list]; lappend file_lists $list }
    -input   { set argv [lassign $argv file]; lappend inputs $file }
    --       { set command $argv; set argv {} }
    default  { usage }
  }
}
if {$log_file eq "" || ![string is integer -strict $time_limit] || $time_limit <= 0 || [llength $command] == 0} {
  usage
}

# --------------------------------------------------------------------------
# File lists
# --------------------------------------------------------------------------

# Expands $NAME and ${NAME} from the environment, and fails on an unset one.
proc expand {text where} {
  while {[regexp {\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?} $text whole name]} {
    if {![info exists ::env($name)]} {
      fail "$where: $name is not set"
    }
    set text [string map [list $whole $::env($name)] $text]
  }
  return $text
}

# Every line of a list is a comment, an option that the list format knows,
# or a source file. Anything else stops the run, and so does a file or
# folder that is not there.
proc check_list {list} {
  if {![file readable $list]} {
    fail "file list $list is missing"
  }
  set channel [open $list r]
  set number 0
  set sources 0
  while {[gets $channel line] >= 0} {
    incr number
    set where "$list:$number"
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\+(define|libext)\+\S+$} $line]} {
      continue
    }
    if {[regexp {^--timescale\s+\d+[munpf]?s/\d+[munpf]?s$} $line]} {
      continue
    }
    if {[regexp {^-y\s+(\S+)$} $line -> folder]} {
      set folder [expand $folder $where]
      if {![file isdirectory $folder]} {
        fail "$where: folder $folder is missing"
      }
      continue
    }
    if {[regexp {^(?:-v\s+)?([^-+\s]\S*\.s?v)$} $line -> source]} {
      set source [expand $source $where]
      if {![file readable $source]} {
        fail "$where: $source is missing"
      }
      incr sources
      continue
    }
    fail "$where: line not understood: $line"
  }
  close $channel
  if {$sources == 0} {
    fail "file list $list names no source"
  }
}

foreach list $file_lists {
  check_list $list
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

file mkdir [file dirname $log_file]
set start [clock seconds]
set code 0
if {[catch {exec timeout --kill-after=10 $time_limit {*}$command < /dev/null >& $log_file} message options]} {
  set status [dict get $options -errorcode]
  if {[lindex $status 0] eq "CHILDSTATUS"} {
    set code [lindex $status 2]
  } else {
    fail "simulator did not start: $message"
  }
}
set seconds [expr {[clock seconds] - $start}]
if {$code == 124 || $code == 137} {
  fail "time-out after $time_limit s, see $log_file"
}

# --------------------------------------------------------------------------
# Log
# --------------------------------------------------------------------------

# The testbench prints one summary line a domain and ends on XCHECK PASS.
set channel [open $log_file r]
set lines [split [read $channel] "\n"]
close $channel

set summaries {}
set errors {}
set last ""
foreach line $lines {
  if {![string match "*XCHECK*" $line]} {
    continue
  }
  set last [string trim $line]
  if {[regexp {XCHECK (core_clk|host_clk) cycles checked (\d+), unknown (\d+)} $line -> clock cycles unknown]} {
    dict set summaries $clock [list $cycles $unknown]
  }
  if {[string match "*XCHECK ERROR*" $line] || [string match "*XCHECK FAIL*" $line]} {
    lappend errors [string trim $line]
  }
}

foreach line [lrange $errors 0 9] {
  puts $line
}
foreach clock {core_clk host_clk} {
  if {[dict exists $summaries $clock]} {
    lassign [dict get $summaries $clock] cycles unknown
    puts [format "xcheck: %-8s %7d cycles checked, %d unknown" $clock $cycles $unknown]
  }
}

if {$code != 0} {
  fail "simulator exit $code after $seconds s, see $log_file"
}
if {[llength $errors] > 0 || [dict size $summaries] != 2 || $last ne "XCHECK PASS"} {
  fail "no clean summary in $log_file"
}
foreach clock {core_clk host_clk} {
  lassign [dict get $summaries $clock] cycles unknown
  if {$cycles == 0 || $unknown != 0} {
    fail "$clock: $cycles cycles, $unknown unknown"
  }
}
puts "XCHECK PASS  $seconds s, $log_file"
