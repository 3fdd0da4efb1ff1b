# Cells kept out of synthesis and repair

# Replace the platform's list
# The platform's list is replaced on the command line, where it also bars DFFHQx4, which has no scan twin,
# and every RVT cell, so that logic stays LVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Keep SLVT out until the clock tree
# Synthesis and placement map to LVT. Repair from the clock tree on may swap a critical cell to SLVT, within
# the specification's 32% share.
FLOW_DONT_USE_EARLY = $(FLOW_DONT_USE) *_ASAP7_75t_SL
