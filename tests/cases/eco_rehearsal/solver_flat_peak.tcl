# result[35] <= coarse_found & !flat: an AND2 in front of the found bit's D pin.
# The result word loads through a clock gate, so D has no hold path to keep.
spare found_gate and2
join_input found_gate A [pin_net {u_detect.result[35]$_SDFFE_PP0P_} D]
join_input found_gate B [pin_net {u_detect.flat$_DFFE_PP_} QN]
move_input {u_detect.result[35]$_SDFFE_PP0P_} D found_gate/Y
