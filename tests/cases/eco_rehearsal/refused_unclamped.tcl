# A bad change list: a spare in the top reads the solver's det_valid ahead
# of its clamp. The ECO stage must refuse it before anything changes.
spare probe and2
join_input probe A [pin_net u_solver det_valid]
