# Router settings for every stage

# Time the inputs of a gate that one net drives one by one, as sign-off's timer does
# Taken as switching together, they read up to 9 ps slower per stage, and repair buffered paths that sign-off passes.
set_joint_inputs 0

# Add no repairs against crosstalk, which sign-off does not time and no limit asks for
set_signoff_parts -noise_cures 0

# Pad at global route only the ends that miss the hold margin
# The repair otherwise also pads ends that meet it narrowly, which took up to 18 buffers an end on this block.
set ::route_hold_options {-hold_missed_only}

