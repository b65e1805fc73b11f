tb/cells/ICGx2_ASAP7_75t_R.v
rtl/toa_sync.sv
rtl/toa_reset_sync.sv
rtl/toa_clock_gate.sv
rtl/toa_power_core.sv
rtl/toa_power.sv
tests/unit/toa_power_tb.sv
