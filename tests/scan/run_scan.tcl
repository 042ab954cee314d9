#!/usr/bin/env tclsh
# ==========================================================================
# run_scan.tcl  Traces the scan chains and runs the shift simulation
# ==========================================================================

proc usage {} {
  puts stderr "usage: run_scan.tcl -netlist FILE -cells FILE... -chains N -out DIR -timeout SECONDS ?-trace-only? -- COMMAND..."
  exit 2
}

proc fail {message} {
  puts "SCAN FAIL  $message"
  exit 1
}

# --------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------

set netlist ""
set cell_models {}
set chain_count 0
set out_dir ""
set time_limit 0
set trace_only 0
set command {}

while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -netlist    { set argv [lassign $argv netlist] }
    -cells      { set argv [lassign $argv file]; lappend cell_models $file }
    -chains     { set argv [lassign $argv chain_count] }
    -out        { set argv [lassign $argv out_dir] }
    -timeout    { set argv [lassign $argv time_limit] }
    -trace-only { set trace_only 1 }
    --          { set command $argv; set argv {} }
    default     { usage }
  }
}
if {$netlist eq "" || [llength $cell_models] == 0 || $out_dir eq ""
    || ![string is integer -strict $chain_count] || $chain_count <= 0
    || ![string is integer -strict $time_limit] || $time_limit <= 0
    || (!$trace_only && [llength $command] == 0)} {
  usage
}
foreach file [list $netlist {*}$cell_models] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}
file mkdir $out_dir

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# Names are kept as written, less the backslash and the closing space of an
# escaped identifier, so that "\a.b[3] " and "a.b[3]" become one name.
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [regsub -all {\s+} $text {}]
}

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# Scan flip-flops have SCD and SCE inputs. A repeater has one input and one
# output joined by a single buf or not primitive. A clock gate has CLK in
# and GCLK out.
set text ""
foreach file $cell_models {
  append text [regsub -all {//[^\n]*} [read_text $file] {}] "\n"
}
set module_count 0
foreach chunk [split [string map {endmodule \x01} $text] \x01] {
  if {![regexp {module\s+(\w+)\s*\([^)]*\)\s*;(.*)$} $chunk -> name body]} {
    continue
  }
  incr module_count
  set inputs {}
  set outputs {}
  foreach {whole direction list} [regexp -all -inline {\m(input|output)\s+([^;]+);} $body] {
    foreach pin [split $list ","] {
      lappend ${direction}s [string trim $pin]
    }
  }
  set cell_inputs($name) $inputs
  set cell_outputs($name) $outputs
  if {"SCD" in $inputs && "SCE" in $inputs && "CLK" in $inputs && "Q" in $outputs} {
    set cell_kind($name) scan_flop
  } elseif {"CLK" in $inputs && "Q" in $outputs} {
    set cell_kind($name) plain_flop
  } elseif {"CLK" in $inputs && "GCLK" in $outputs} {
    set cell_kind($name) clock_gate
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set primitives [regexp -all -inline {\m(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;} $body]
    if {[llength $primitives] == 4 && [lindex $primitives 2] eq $outputs && [lindex $primitives 3] eq $inputs} {
      set cell_kind($name) [expr {[lindex $primitives 1] eq "buf" ? "buffer" : "inverter"}]
    }
  }
}
if {$module_count == 0} {
  fail "no cell model in [join $cell_models {, }]"
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# The netlist is split at semicolons, which is safe once no escaped name
# holds one.
set text [read_text $netlist]
if {[regexp {\\[^\s;]*;} $text]} {
  fail "$netlist: an escaped name holds a semicolon"
}
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
regsub -all {\)\s*,} $text {),} text

# Connections are split at "),", so that a net may be an escaped name, a
# constant or a concatenation. Anything but .PIN(NET) is an error.
proc connections {body where} {
  set result [dict create]
  foreach piece [split [string map [list ")," \x01] "$body,"] \x01] {
    set piece [string trim $piece]
    if {$piece eq ""} {
      continue
    }
    set open [string first "(" $piece]
    set pin [string trim [string range $piece 1 [expr {$open - 1}]]]
    if {[string index $piece 0] ne "." || $open < 0 || ![string is wordchar -strict $pin]} {
      fail "$where: connection not understood: [string range $piece 0 80]"
    }
    dict set result $pin [plain_name [string range $piece [expr {$open + 1}] end]]
  }
  return $result
}

set line 1
set modules 0
set instances 0
set scan_in_width 0
set scan_flops {}
set plain_flops 0
array set unknown_cells {}

foreach statement [split $text ";"] {
  set start $line
  incr line [expr {[llength [split $statement "\n"]] - 1}]
  set statement [string trim $statement]
  if {[string match "endmodule*" $statement]} {
    set statement [string trim [string range $statement 9 end]]
  }
  if {$statement eq ""} {
    continue
  }
  set keyword [lindex [split $statement " \t\n\["] 0]
  switch -- $keyword {
    module {
      incr modules
      continue
    }
    input {
      if {[regexp {^input\s*\[(\d+):(\d+)\]\s*scan_in$} $statement -> high low]} {
        set scan_in_width [expr {abs($high - $low) + 1}]
      }
      continue
    }
    output -
    inout -
    wire {
      continue
    }
    assign {
      # An assign joins two nets like a buffer.
      if {![regexp {^assign\s+([^=]+)=(.+)$} $statement -> left right]} {
        fail "$netlist:$start: assign not understood: [string range $statement 0 80]"
      }
      set left [plain_name $left]
      set right [plain_name $right]
      lappend repeater_loads($right) [list $left 0]
      set driver($left) [list assign $right 0]
      continue
    }
  }

  # Instance: CELL NAME (CONNECTIONS)
  set open [string first "(" $statement]
  set words [regexp -all -inline {\S+} [string range $statement 0 [expr {$open - 1}]]]
  if {$open < 0 || [string index $statement end] ne ")" || [llength $words] != 2
      || ![string is wordchar -strict [lindex $words 0]]} {
    fail "$netlist:$start: statement not understood: [string range $statement 0 80]"
  }
  incr instances
  lassign $words cell name
  set name [plain_name $name]
  set connection [connections [string range $statement [expr {$open + 1}] end-1] $netlist:$start]
  if {![info exists cell_kind($cell)]} {
    if {![info exists cell_inputs($cell)]} {
      set unknown_cells($cell) 1
    }
    continue
  }
  switch -- $cell_kind($cell) {
    scan_flop {
      lappend scan_flops $name
      set flop_cell($name) $cell
      foreach pin {SCD CLK Q Q_N} {
        if {[dict exists $connection $pin]} {
          set flop_pin($name,$pin) [dict get $connection $pin]
        }
      }
      if {![info exists flop_pin($name,SCD)] || ![info exists flop_pin($name,CLK)]} {
        fail "$netlist:$start: scan flip-flop $name has no SCD or CLK net"
      }
      lappend scd_loads($flop_pin($name,SCD)) $name
    }
    plain_flop {
      incr plain_flops
    }
    clock_gate {
      if {[dict exists $connection CLK] && [dict exists $connection GCLK]} {
        set driver([dict get $connection GCLK]) [list $name [dict get $connection CLK] 0]
      }
    }
    buffer -
    inverter {
      set input [lindex $cell_inputs($cell) 0]
      set output [lindex $cell_outputs($cell) 0]
      if {[dict exists $connection $input] && [dict exists $connection $output]} {
        set in_net [dict get $connection $input]
        set out_net [dict get $connection $output]
        set invert [expr {$cell_kind($cell) eq "inverter"}]
        lappend repeater_loads($in_net) [list $out_net $invert]
        set driver($out_net) [list $name $in_net $invert]
      }
    }
  }
}

if {$modules != 1} {
  fail "$netlist holds $modules modules, one flat module expected"
}
if {[array size unknown_cells] > 0} {
  fail "$netlist uses cells without a model: [lsort [array names unknown_cells]]"
}
if {$scan_in_width != $chain_count} {
  fail "$netlist: scan_in is $scan_in_width bits wide, $chain_count chains expected"
}
if {[llength $scan_flops] == 0} {
  fail "$netlist holds no scan flip-flop"
}

for {set index 0} {$index < $chain_count} {incr index} {
  lappend port_loads(scan_out\[$index\]) $index
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# Every scan input and scan output reached from a net through buffers and
# inverters, each with the parity of the inversions on the way.
proc reach {net parity} {
  set found {}
  set queue [list [list $net $parity]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[info exists ::scd_loads($net)]} {
      foreach flop $::scd_loads($net) {
        lappend found [list flop $flop $parity]
      }
    }
    if {[info exists ::port_loads($net)]} {
      foreach index $::port_loads($net) {
        lappend found [list port $index $parity]
      }
    }
    if {[info exists ::repeater_loads($net)]} {
      foreach load $::repeater_loads($net) {
        lassign $load next invert
        lappend queue [list $next [expr {$parity ^ $invert}]]
      }
    }
  }
  return $found
}

# The clock port behind a flip-flop, through the clock tree and gates
proc clock_root {net} {
  set steps 0
  while {[info exists ::driver($net)] && $steps < 1000} {
    set net [lindex $::driver($net) 1]
    incr steps
  }
  return $net
}

array set on_chain {}
set chain_lengths {}
set chain_file [file join $out_dir chains.hex]
set order_file [file join $out_dir chains.txt]
set hex [open $chain_file w]
set order [open $order_file w]
puts $hex "// chain words: \[21\] host_clk, \[20\] inverted, \[19:0\] length"

for {set index 0} {$index < $chain_count} {incr index} {
  set net "scan_in\[$index\]"
  set parity 0
  set flops {}
  set clocks {}
  while 1 {
    set targets [reach $net $parity]
    if {[llength $targets] == 0} {
      fail "chain $index: net $net after [llength $flops] flip-flops reaches no scan input or scan output"
    }
    if {[llength $targets] > 1} {
      fail "chain $index: net $net after [llength $flops] flip-flops reaches [llength $targets] loads: [lrange $targets 0 3]"
    }
    lassign [lindex $targets 0] kind target parity
    if {$kind eq "port"} {
      if {$target != $index} {
        fail "chain $index ends at scan_out\[$target\]"
      }
      break
    }
    if {[info exists on_chain($target)]} {
      fail "chain $index: $target is already on chain $on_chain($target)"
    }
    set on_chain($target) $index
    lappend flops $target
    set root [clock_root $flop_pin($target,CLK)]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set next {}
    if {[info exists flop_pin($target,Q)]} {
      lappend next $flop_pin($target,Q) $parity
    }
    if {[info exists flop_pin($target,Q_N)]} {
      lappend next $flop_pin($target,Q_N) [expr {!$parity}]
    }
    set net ""
    foreach {candidate candidate_parity} $next {
      if {[llength [reach $candidate $candidate_parity]] > 0} {
        if {$net ne ""} {
          fail "chain $index: both outputs of $target continue the chain"
        }
        set net $candidate
        set parity $candidate_parity
      }
    }
    if {$net eq ""} {
      fail "chain $index: $target after [llength $flops] flip-flops drives no scan input or scan output"
    }
  }
  if {[llength $flops] == 0} {
    fail "chain $index holds no flip-flop"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core_clk host_clk}} {
    fail "chain $index is clocked by [join $clocks {, }]"
  }
  set clock [lindex $clocks 0]
  set word [expr {([string equal $clock host_clk] << 21) | ($parity << 20) | [llength $flops]}]
  puts $hex [format "%08x" $word]
  puts $order "chain $index $clock [llength $flops]"
  foreach flop $flops {
    puts $order "  $flop"
  }
  lappend chain_lengths [llength $flops]
  puts [format "scan: chain %2d  %-8s %6d flip-flops%s" $index $clock [llength $flops] \
    [expr {$parity ? ", inverted" : ""}]]
}
close $hex
close $order

set off_chain [expr {[llength $scan_flops] - [array size on_chain]}]
puts [format "scan: %d scan flip-flops on %d chains, %d scan and %d plain flip-flops on none" \
  [array size on_chain] $chain_count $off_chain $plain_flops]
if {$off_chain > 0} {
  fail "$off_chain scan flip-flops are on no chain"
}
if {$trace_only} {
  exit 0
}

# --------------------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------------------

set log_file [file join $out_dir shift.log]
set start [clock seconds]
set code 0
if {[catch {exec timeout --kill-after=10 $time_limit {*}$command +chains=$chain_file < /dev/null >& $log_file} message options]} {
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

# The testbench prints one line a chain and ends on SCAN PASS.
set checked {}
set errors {}
set last ""
foreach line [split [read_text $log_file] "\n"] {
  if {![string match "*SCAN*" $line]} {
    continue
  }
  set last [string trim $line]
  if {[regexp {SCAN chain\s+(\d+)\s+\S+\s+length\s+(\d+)\s+checked\s+(\d+) bits, (\d+) wrong} $line -> index length bits wrong]} {
    dict set checked $index [list $length $bits $wrong]
  }
  if {[string match "*SCAN ERROR*" $line] || [string match "*SCAN FAIL*" $line]} {
    lappend errors [string trim $line]
  }
}
foreach line [lrange $errors 0 19] {
  puts $line
}
if {$code != 0} {
  fail "simulator exit $code after $seconds s, see $log_file"
}
if {[llength $errors] > 0 || [dict size $checked] != $chain_count || $last ne "SCAN PASS"} {
  fail "no clean summary in $log_file"
}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $checked $index] length bits wrong
  if {$length != [lindex $chain_lengths $index] || $bits == 0 || $wrong != 0} {
    fail "chain $index: length $length, $bits bits checked, $wrong wrong"
  }
}
puts "SCAN PASS  $chain_count chains shifted in $seconds s, $log_file"
