// ==========================================================================
// scan_shift.f  Kit models and testbench for the scan shift check
// ==========================================================================

--timescale 1ns/1ps
+define+FUNCTIONAL

// Kit models of the standard cells and SRAMs
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-y $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+libext+.v

// Testbench
tests/scan/scan_shift_tb.sv
