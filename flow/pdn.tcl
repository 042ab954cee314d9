# ==========================================================================
# pdn.tcl  Block power grid on Metal5 and TopMetal1
# ==========================================================================

source flow/config.tcl
set_thread_count $threads

read_db $results_dir/2_1_floorplan.odb

# --------------------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------------

# The block's supply pins are the TopMetal1 straps. The rails join them
# through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $tm1_via_columns

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins of each SRAM, and
# reach the TopMetal1 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $sram_512x64 $sram_256x64 $sram_512x32] \
  -halo [list $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset $m5_offset -spacing [expr {$m5_pitch / 2.0 - $m5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
