# ==========================================================================
# config.tcl  Layout settings of the winterset level, by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and files
# --------------------------------------------------------------------------

set top          winterset
set results_dir  build/winterset
set netlist      $results_dir/synth.v
set sdc_file     $results_dir/synth.sdc
set threads      8

# A trial run points the flow at another netlist and folder.
foreach {name variable} {
  FLOW_RESULTS results_dir
  FLOW_NETLIST netlist
  FLOW_SDC     sdc_file
  FLOW_THREADS threads
} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_512x64  RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_256x64  RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_512x32  RM_IHPSG13_1P_512x32_c2_bm_bist

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_512x64.lef \
  $sram_dir/lef/$sram_256x64.lef \
  $sram_dir/lef/$sram_512x32.lef]

set lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_512x64}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_256x64}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_512x32}_slow_1p08V_125C.lib]

set rc_script    $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline fixed at RTL freeze, 1.3:1, for 62 % routed utilization: the
# routed cells and macros of the trial at 3,045 x 2,342 um took 4,383,219
# um2, so the core wants 7,070,000 um2 (doc/floorplan.rst).
set die_width        3060.0
set die_height       2354.0
set core_margin_x    10.08
set core_margin_y    11.34
set site             CoreSite
set util_target_pct  62.0

set mfg_grid         0.005
set site_width       0.48
set row_height       3.78

# Sample bank column, counted from the west die edge and the north core edge
set column_x         450.0
set column_top_gap   0.0
set bank_channel     90.0
set bank_abut        10.0
set stack_gap        10.0
set split_below      2000.0
set bank_pattern     {u_bank\\?\[?([0-9]+)\\?\]?[./]}

# Candidate SRAM on the north edge, east of the column
set cand_gap         40.0

# Ties, one a load
set tie_pins         {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_pattern      {sg13g2_tie*}
set tie_separation   2.0

# Pin-edge halo of every SRAM
set sram_halo        20.0

# Cells that may stand in a bank channel besides its banks' own, and the
# repeaters through which a scan chain is traced
set channel_cells    {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_tie* sg13g2_antennanp}
set repeater_cells   {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

# Signal layers; Metal1 carries the rails and is reached by pin access only.
set signal_layers    Metal2-Metal5
set clock_layers     Metal3-Metal5
set top_signal_layer Metal5

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_hor_layer    Metal3
set pin_ver_layer    Metal4
set pin_corner_keep  20.0

# Edge and stretch of each group, in microns along the edge from its west or
# south end. The north stretch lies between the candidate SRAM and the north
# result SRAM.
set pin_groups {
  clock  left   {20 80}     {core_clk core_rst_n}
  sample left   {700 1500}  {smp_valid smp_ready smp_data* smp_tag*}
  result right  {400 1900}  {res_valid res_ready res_data*}
  host   top    {2110 2550} {host_clk host_rst_n reg_*}
  test   bottom {1300 2500} {test_mode scan_en scan_in* scan_out*}
}

# Southwest corner: both clock pins lie within this distance of it.
set clock_corner     100.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width       0.44

# TopMetal1 straps, a VDD and VSS pair every pitch. Every 200 um window holds
# nine 6.5 um straps or more, 29 % against the layer's 25 % minimum density.
# The rail vias under a strap are kept to six columns, so that the stacks
# block about an eighth of the Metal2 and Metal4 tracks.
set tm1_width        6.5
set tm1_pitch        40.0
set tm1_offset       10.0
set tm1_via_columns  6

# Metal5 straps over the SRAMs, across their Metal4 supply pins. Each strap
# is centred midway between two cell rails, because a strap that runs past
# its macro to a TopMetal1 strap would otherwise put its TopVia1 cuts across
# a rail's via stack (Cut Short and Cut Spacing). The macros stand on the
# row grid, so the pitch is 6 rows and the first centre 2.5 rows above the
# macro's lower edge. The offset counts from the halo, which equals the half
# width. The VDD straps then also stay clear of the ends of the short VDD!
# pins and of the VDDARRAY! pins, where no via would fit.
set m5_width         2.0
set m5_pitch         22.68
set m5_offset        9.45
set sram_grid_halo   1.0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains      16
set scan_core_chains 15
set scan_core_clock  core_clk
set scan_host_clock  host_clk

# Plain flip-flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# First stage of a sync_cell: no chain may end on it.
set scan_sync_first  {*.meta*}

# Largest spread of the core chains, in flip-flops
set scan_balance     1

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.62
set place_seed       1

# ==========================================================================
# Clock tree, routing and finishing
# ==========================================================================

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# The kit's RC rules are nominal only, so slow and fast scale the capacitance.
set slow_cap_scale   1.12
set fast_cap_scale   0.88

# The clock tree and routing stages repair timing at both corners at once.
set fast_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_512x64}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${sram_256x64}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${sram_512x32}_fast_1p32V_m55C.lib]

set typ_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_512x64}_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_256x64}_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_512x32}_typ_1p20V_25C.lib]

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Clock wire estimate per um (ohm and pF, as the platform's RC script), from
# the routed clock nets of the 8.0 ns layout of run merge-01 by
# scripts/clock_wire_rc.py: 15% Metal2, 38% Metal3, 38% Metal4 and 9%
# Metal5 give half the platform's resistance and 1.14 times its capacitance
set clock_wire_rc    {1.27252E-03 1.65695E-04}

# Trunk from the core_clk pin east under the sample column, then north to
# the tap at the centroid of the lanes and the register file
set trunk_buffer     sg13g2_buf_16
set trunk_step       800.0
set trunk_first      30.0
set trunk_rule       clock_trunk
set trunk_layers     Metal4-Metal5
set tap_units        {u_lane* u_ctx*}

# Branches fed from the trunk and padded to the tap's latency: the sample
# banks with their channels, and all other sinks west of the column
set branch_buffer    sg13g2_buf_16
set branch_pad_tolerance 0.04
# The column's spine runs this far east of the column
set spine_aside          15.0

# Pad cells with their delay at the slow corner in ns, longest first
set branch_pad_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2         0.08
}

# Early clocks of the 512-word SRAMs: each macro's clock pin is driven from
# the latest point of its capture registers' tree that arrives this much
# earlier than their mean, through delay cells where needed and a buffer at
# the macro (doc/clocking.rst, section 6)
set sram_offset_masters   [list $sram_512x64 $sram_512x32]
set sram_clock_offset     0.45
set sram_offset_tolerance 0.04

# An SRAM clock comes no earlier than this before the latest register, as
# estimated, for the 0.6 ns skew over every sink. Routed, the latest
# register came 0.06 ns later and the earliest SRAM clock 0.04 ns earlier
# than estimated, and the skew was 0.477 ns (run skew-01).
set sram_skew_room        0.40
set sram_clock_buffer     sg13g2_buf_4
set sram_branch_head      sg13g2_buf_16
set sram_branch_step      400.0
set sram_branch_aside     15.0
set tree_max_fanout       8

# Farthest a capture register may stand from its SRAM data pin, in um: the
# halo and a few rows
set capture_reach         60.0
set capture_rows          6

# Clock gates, copied only where their registers spread wider than the span
# (doc/clocking.rst), each with a tree of its own
set clock_gate_cell  sg13g2_slgcp_1
set gate_span        1500.0
set gated_buffers    {sg13g2_buf_4 sg13g2_buf_8}
set gated_root_cell  sg13g2_buf_8
set gated_leaf_cells {sg13g2_buf_4}
set gated_max_slew   0.15

# Tree below the tap and the branch roots
set clock_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell  sg13g2_buf_16
set clock_leaf_cells {sg13g2_buf_4}
set clock_max_slew   0.15
set tree_cluster     8
set tree_max_skew    0.25

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

set setup_margin     0.0
set hold_margin      0.03

# The SRAM inputs get this much more hold margin than the rest.
set sram_hold_extra  0.07

# Chains of this many setup repair buffers or more are taken out and the
# paths repaired again.
set rebuffer_chain   6

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode    sg13g2_antennanp
set antenna_margin   10
set route_rounds     64

# Violating endpoints that the routed ECO reads, at most
set eco_path_limit   10000

# --------------------------------------------------------------------------
# Finishing
# --------------------------------------------------------------------------

# Plain fill only, because the decap cells break rule M1.b.
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
