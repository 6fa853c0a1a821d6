# ----------------------------------------------------------------------------
# views_hook.tcl   Layout tool settings of the model sessions
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which hastens early edges (29 ps on the o32a ahead of
# u_apb_regs.pslverr at ss). Sign-off times each input alone, and so must
# the model, or its hold arcs stand above sign-off's timing.
set_joint_inputs 0
