// ==========================================================================
// det_lane_tb.f  Detector lane unit testbench file list
// ==========================================================================
rtl/wbsd_pkg.sv
rtl/wbsd_tables_pkg.sv
rtl/lane_derotate.sv
rtl/lane_filter.sv
rtl/lane_trellis.sv
rtl/lane_loops.sv
rtl/det_lane.sv
tests/unit/det_lane_tb.sv
