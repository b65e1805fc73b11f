tb/cells/ICGx2_ASAP7_75t_R.v
rtl/toa_clock_gate.sv
rtl/toa_sync.sv
rtl/toa_reset_sync.sv
rtl/toa_regs_core.sv
rtl/toa_regs.sv
tests/unit/toa_regs_tb.sv
