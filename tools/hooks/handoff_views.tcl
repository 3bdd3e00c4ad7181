# ONE INPUT AT A TIME
# The router times the inputs of a gate that carry one signal as switching
# together, and sign-off times them one by one. On the outputs behind such
# gates that moved the views' arcs by up to 22.6 ps from the block's own
# timing, so the views are written with each input timed alone.
set_joint_inputs 0
