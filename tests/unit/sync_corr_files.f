-DFUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/wbsd_pkg.sv
rtl/wbsd_tables_pkg.sv
rtl/clock_gate.sv
rtl/corr_projection.sv
rtl/corr_detect.sv
rtl/corr_thinning.sv
rtl/sync_corr.sv
tests/unit/sync_corr_tb.sv
