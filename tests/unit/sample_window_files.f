$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/wbsd_pkg.sv
rtl/clock_gate.sv
rtl/sample_window.sv
tests/unit/sample_window_tb.sv
