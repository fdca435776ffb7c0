# LAYPNR VIEW HOOKS

# Sourced by the view session only. layout_hooks.tcl is an input of the layout
# stages from the stitch on, so a hook kept there would rerun them.

# The timing models must time the block as the chip's timer and sign-off do, one
# gate input at a time. By default laypnr times two inputs that carry one signal
# as switching together, and on route-16 that made the a22oi on the
# msg_out_ready hold path 29 ps quicker than flat timing.
proc hook_before_timing_model {} {
    set_joint_inputs 0
}
