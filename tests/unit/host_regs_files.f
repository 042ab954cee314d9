rtl/wbsd_pkg.sv
rtl/wbsd_tables_pkg.sv
rtl/sync_cell.sv
rtl/reset_ctrl.sv
rtl/reg_bus.sv
rtl/reg_core.sv
rtl/host_regs.sv
tests/unit/host_regs_tb.sv
