# Bad input for the reset check (make check-reset-clears-fails): 2 pF on the
# outputs of the CTRL register, which the control reset clears and the input
# unit reads. The check must then report negative setup slack from the
# control reset into the core.
set_load 2.0 [get_nets -of_objects [get_pins u_regs.ctrl_value*/Q]]
