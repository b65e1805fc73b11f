rtl/toa_sync.sv
rtl/toa_reset_sync.sv
rtl/toa_regs_core.sv
rtl/toa_regs.sv
tests/unit/toa_regs_tb.sv
