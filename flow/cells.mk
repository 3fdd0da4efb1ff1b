# Cells kept out of synthesis and repair

# Replace the platform's list
# The platform's list is replaced on the command line, where it also bars DFFHQx4, which has no scan twin,
# and every RVT cell, so that logic stays LVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
