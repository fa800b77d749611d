# Delay model of the place-and-route tool's timer, held to that of the
# sign-off timer for the project's own timing scripts

# The router's timer adds a delay where two inputs of a gate may switch
# together. It added one to the partition's accumulator adders when both
# levels were timed together, but not when the partition was timed alone,
# and sign-off's timer has no such term, so flat timing leaves it out.
set_joint_inputs 0
