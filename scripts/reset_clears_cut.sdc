# Bad input for the reset check (make check-reset-clears-fails): the clear
# arcs of the CTRL register disabled. The endpoints that the control reset
# reaches only through them are then left without a timed path, and the
# check must say so.
set_disable_timing -from RESET_B -to Q [get_cells u_regs.ctrl_value*]
