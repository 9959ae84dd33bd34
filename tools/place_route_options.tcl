# SETUP REPAIR
# Before detailed routing laypnr sizes every cell together, for slack and
# area, mostly on paths that met (RSZ-9969). On the top's global routes that
# changed 8,265 cells and undid the tree stage's hold padding at some 4,500
# ends, which took 10,371 hold buffers again. -few_cells keeps the repair to
# the cells of failing paths.
set ::setup_repair_scope {-few_cells}

# HOLD REPAIR
# On extracted wires laypnr pads ends that already meet the margin, for
# coupling and variation that the sign-off's timing does not count
# (RSZ-9495: 4,658 ends and 3,706 buffers in the top's hold round).
# -hold_missed_only pads only the ends under the margin.
set ::hold_repair_scope {-hold_missed_only}
