# awaiting_first is a spare register set by the clk reset and cleared by a
# restart, and measurement_dropped takes it as one more AND term.

# REGISTER
# As every register outside the reset synchronizers, it is set synchronously:
# D = ~rst_n | (awaiting_first & ~(rst_n & restart)), where ~rst_n is the
# synchronizer's QN and rst_n & restart the D pin of beat_restart. Its clock
# is the ungated leaf of measurement_dropped. RESETN and SETN stay on the tie.
spare awaiting_first dff
spare awaiting_next nor2
spare awaiting_set or2
join_input awaiting_first CLK [pin_net {u_capture.measurement_dropped$_SDFF_PP0_} CLK]
join_input awaiting_first D awaiting_set/Y
join_input awaiting_set A [pin_net {u_rst_sync_clk.rst_n_out$_DFF_PN0_} QN]
join_input awaiting_set B awaiting_next/Y
join_input awaiting_next A awaiting_first/QN
join_input awaiting_next B [pin_net {u_capture.beat_restart$_SDFF_PP0_} D]

# DROP EVENT
spare dropped_gate and2
join_input dropped_gate A [pin_net {u_capture.measurement_dropped$_SDFF_PP0_} D]
join_input dropped_gate B awaiting_first/QN
move_input {u_capture.measurement_dropped$_SDFF_PP0_} D dropped_gate/Y
