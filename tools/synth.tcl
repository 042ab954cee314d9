# ==========================================================================
# synth.tcl  Synthesis of the winterset level
# ==========================================================================

# Words: output folder, thread count, then the RTL files in reading order
set out     [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set_thread_count $threads

# ==========================================================================
# Libraries
# ==========================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

# The cell library goes first, since it sets the units, and macros last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}.lib
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells kept out of synthesis
# The platform bars the clock gates, sighold and dfrbp_2. Scan flip-flops
# are left to the scan swap after the floorplan, delay cells to hold repair,
# and latches and three-state drivers have no place in this design. The
# instantiated sg13g2_slgcp_1 gates stay and are reported as OUT-012.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
}

# ==========================================================================
# Design
# ==========================================================================

# Bits of unpacked arrays are named by their place in the flattened array,
# last element first, as the sign-off's RTL reader names them. Named by
# element (m[3][7], the default), 6,344 of 24,244 registers took the name
# of another register there, and its rtl check failed (run signoff-01).
read_rtl -top winterset -arrays bits {*}$sources
set_reset_inputs {core_rst_n host_rst_n}

# Registers keep their names and polarity until the outline is frozen, so
# that the register-level checks and the equivalence proof can pair them.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/func.sdc

# A clock gate whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# ==========================================================================
# Build
# ==========================================================================

file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v

report_results                           > $out/synth_results.txt
report_estimate -path_count 4            > $out/synth_estimate.txt
report_checks -path_count 40 -format end > $out/synth_endpoints.txt
report_checks -path_count 10             > $out/synth_paths.txt
report_cell_usage                        > $out/synth_cells.txt
report_check_types                       > $out/synth_limits.txt

# ==========================================================================
# Counts
# ==========================================================================

# Gates get made-up names in the flat netlist, so only registers and macros
# are counted by unit, the first part of their instance name.
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}
set area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[info exists register($name)]} {
        set kind registers
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $cell is_inverter]} {
        set kind inverters
    } else {
        set kind gates
    }
    incr count($unit,$kind)
    incr count(total,$kind)
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
}

set table [open $out/synth_units.txt w]
set kinds {registers macros gates inverters buffers}
puts $table [format "%-16s %10s %7s %10s %10s %10s %10s" unit {*}$kinds "no buffers"]
set units [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
    set row [lmap kind $kinds { expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0} }]
    set unbuffered [expr [join [lrange $row 0 end-1] +]]
    puts $table [format "%-16s %10d %7d %10d %10d %10d %10d" $unit {*}$row $unbuffered]
}
puts $table [format "\narea %.0f um2, macros included" $area]
close $table
