$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/wbsd_pkg.sv
rtl/clock_gate.sv
rtl/ctx_regfile.sv
tests/unit/ctx_regfile_tb.sv
