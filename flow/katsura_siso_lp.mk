# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
# The first routed layout at 2984 x 1492 um held 1.872 mm2 of cells in
# 2.971 mm2 of core less the macros, 62.99%. The same cells fill 62.0% of
# 3000 x 1500 um.
export DIE_WIDTH = 3000
export DIE_HEIGHT = 1500

# Fill
# With the tiles 0.6 um off drawn metal, one Metal2 window of the respin
# reached only 24.9% against the kit's 25%, so they keep 0.5 um off here,
# above the kit's 0.42 um.
export FILL_TILE_KEEP = 0.5
