-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/wbsd_pkg.sv
rtl/wbsd_tables_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_512x64.sv
rtl/sample_bank.sv
rtl/cand_queue.sv
rtl/ctx_regfile.sv
rtl/sample_window.sv
rtl/sched_age.sv
rtl/sched_issue.sv
rtl/sched_prefetch.sv
rtl/burst_sched.sv
tests/unit/burst_sched_tb.sv
