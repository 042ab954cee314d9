// ==========================================================================
// xcheck.f  File list of the four-state reset check on RTL
// ==========================================================================

--timescale 1ns/1ps
+define+FUNCTIONAL

// Design
rtl/wbsd_pkg.sv
rtl/wbsd_tables_pkg.sv
-y rtl
+libext+.sv+.v

// Kit models of the standard cells and SRAMs
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-y $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

// Testbench
tests/xcheck/xcheck_tb.sv
