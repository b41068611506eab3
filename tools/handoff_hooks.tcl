# options of the place-and-route tool that the hand-off's timing sessions use; they stay out of
# pnr_hooks.tcl, whose content every layout stage is stamped with

# the tool times the inputs of a gate that carry one signal as switching together, which shortens
# early arcs where a port's fan-out reconverges; sign-off and the chip's timer take them one by
# one, so the views and the reference timing are made that way too
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}
