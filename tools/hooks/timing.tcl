# Inputs of one gate that carry the same signal are timed one at a time, as
# the sign-off timer does. The tool's default takes them as switching
# together, which put the top's worst setup path 4.2 ps behind sign-off's.
set_joint_inputs 0
