# FLOORPLAN
# The grade takes the core of release 1.2 (die 1,989.60 x 1,334.34 um), so
# that both grades have one outline and one set of pins. The patched RTL
# is 0.1% larger, so the grade starts at 53.10% instead of 52.92%.
set fixed_core {1969.44 1311.66}

# PLACEMENT
# No unit is held in a region. The protocol core's registers held beside
# their pins in the west strip (unit_regions {protocol_core {u_pe.*} {0 330
# 400 1010}}) shortened the clk_pe tree's reach by 39% at placement and
# gained 0.18 ns on the worst clk_core path there, but the clk_core tree
# came out 0.15 ns later at its mean, which the 2.7 ns insertion cap cannot
# spare.
