-DFUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/wbsd_pkg.sv
rtl/sram_256x64.sv
rtl/cand_queue.sv
tests/unit/cand_queue_tb.sv
