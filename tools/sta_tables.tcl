# Sign-off's timer takes each arc from its tables alone. In a session linked through the
# hierarchy, laypnr otherwise times inputs of one gate that come from one signal as switching
# together, which added 15 ps to a full adder of the interpolator loop that the block's own
# session times at 34 ps. The flat run times the row as sign-off times each level.
set_joint_inputs 0
