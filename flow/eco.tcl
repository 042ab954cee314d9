# ==========================================================================
# eco.tcl  Last timing fixes on the routed database
# ==========================================================================

source flow/config.tcl
source flow/lib.tcl
source flow/rc.tcl
set_thread_count $threads

# --------------------------------------------------------------------------
# Design at two corners, on extracted wires
# --------------------------------------------------------------------------

define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
corner_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set spef_files [dict create slow $results_dir/eco_slow.spef fast $results_dir/eco_fast.spef]
extract_corners $results_dir/eco.spef $spef_files {slow fast}

# --------------------------------------------------------------------------
# Violations
# --------------------------------------------------------------------------

# Every endpoint that misses setup at the slow corner or hold at the fast
# one, worst path each, as {endpoint slack corner kind}
proc violations {} {
  set found {}
  foreach {kind corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max 0.0 \
                    -group_path_count $::eco_path_limit -endpoint_path_count 1] {
      lappend found [list [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] $corner $kind]
    }
  }
  return $found
}

proc report_violations {title found} {
  puts "==== $title: [llength $found] endpoints"
  foreach item [lrange [lsort -real -index 1 $found] 0 19] {
    lassign $item endpoint slack corner kind
    puts [format "  %-6s %-5s %8.3f  %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $endpoint]
  }
}

set before [violations]
report_violations "violations after routing" $before

# --------------------------------------------------------------------------
# Fixes
# --------------------------------------------------------------------------

# Nothing to fix leaves the routed database and its router report as they
# are.
if {[llength $before] == 0} {
  write_db $results_dir/5_2_eco.odb
  file copy -force $results_dir/5_route_drc.rpt $results_dir/5_2_eco_drc.rpt
  puts "eco: no violation, database unchanged"
  return
}

# Places and masters before the fixes, so that the nets of every new,
# resized or moved cell are rerouted
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Only violating endpoints are repaired, with no margin.
set setup_misses [llength [lsearch -all -index 3 $before max]]
set hold_misses [llength [lsearch -all -index 3 $before min]]
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin 0.0
}
if {$hold_misses > 0} {
  repair_timing -hold -hold_margin 0.0
}
channel_legalize
global_connect

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [llength $touched] nets rerouted"

global_route -end_incremental
detailed_route \
  -output_drc $results_dir/5_2_eco_drc.rpt \
  -droute_end_iter $route_rounds \
  -verbose 1
check_antennas

write_db $results_dir/5_2_eco.odb

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

extract_corners $results_dir/eco.spef $spef_files {slow fast}
report_violations "violations after the fixes" [violations]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
