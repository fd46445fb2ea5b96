# Timing settings of the place-and-route tool

# Time the inputs of a gate one at a time
# By default the tool reads two inputs that carry one signal as switching together. On a
# carry chain whose every full adder also takes one shared operand bit, that added about
# 10 ps to each adder, which sign-off's timer does not model, and flat timing read one
# path of release 1.2 68 ps below the top's sign-off run.
set_joint_inputs 0
