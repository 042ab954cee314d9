rtl/wbsd_pkg.sv
rtl/seg_writer.sv
tests/unit/seg_writer_tb.sv
