# Timer settings that make laypnr's timing agree with sign-off's

# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1, its default),
# so an early edge through such a gate comes sooner than in sign-off's timer, which takes each input by itself.
# Synthesis ties inputs together in about one cell in eight (an AO32 or OA331 with two pins on one net). On the path
# to ctl_out_valid that put the early clock-to-output arc of the hand-off models 15 ps below the layout, and in the
# flow's hold repair it added about 110 buffers on larches_bfe6 and 60 on larches_bfe that sign-off does not need
# (r26).
set_joint_inputs 0
