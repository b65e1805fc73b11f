# A top change that gates the solver's job_start: the spare joins the
# solver's input pin and that pin's driver, so its anchor counts the pin's
# own shape, and the spare must come from the top's rail.
spare start_gate and2
join_input start_gate A [pin_net u_solver job_start]
move_input u_solver job_start start_gate/Y
