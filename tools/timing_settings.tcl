# Timer settings of laypnr for sign-off comparisons

# Time the inputs of a gate that carry one signal one by one, as sign-off's
# OpenSTA does. laypnr's default times them as switching together, which made
# some early arcs of AO32x1 about 11 ps faster and gave up to 23 ps less hold
# slack than sign-off at SS.
set_joint_inputs 0
