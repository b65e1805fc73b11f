# awaiting_first is a spare register set by the clk reset and cleared by a
# restart, and measurement_dropped takes it as one more AND term.

# REGISTER
# The register's SETN is its reset, so its QN is low from reset until the
# first csi_first. The clock is the ungated leaf of measurement_dropped, and
# the reset is the clk domain's synchronized reset, inverted from the
# synchronizer's QN. RESETN stays on the tie.
spare reset_inverter inv
spare awaiting_first dff
spare awaiting_next nor2
join_input reset_inverter A [pin_net {u_rst_sync_clk.rst_n_out$_DFF_PN0_} QN]
join_input awaiting_first SETN reset_inverter/Y
join_input awaiting_first CLK [pin_net {u_capture.measurement_dropped$_SDFF_PP0_} CLK]
join_input awaiting_first D awaiting_next/Y

# The restart term is the D pin of beat_restart, rst_n & restart.
join_input awaiting_next A awaiting_first/QN
join_input awaiting_next B [pin_net {u_capture.beat_restart$_SDFF_PP0_} D]

# DROP EVENT
spare dropped_gate and2
join_input dropped_gate A [pin_net {u_capture.measurement_dropped$_SDFF_PP0_} D]
join_input dropped_gate B awaiting_first/QN
move_input {u_capture.measurement_dropped$_SDFF_PP0_} D dropped_gate/Y
