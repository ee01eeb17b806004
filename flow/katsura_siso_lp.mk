# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
# Three routed layouts gave 1.838 to 1.872 mm2 of cells: 62.99% of the core
# less the macros at 2984 x 1492 um, 61.24% at 3000 x 1500 um and 61.24% at
# 2994 x 1497 um. 2982 x 1491 um leaves 2.961 mm2, which 1.838 mm2 fills to
# 62.1%.
export DIE_WIDTH = 2982
export DIE_HEIGHT = 1491

# West column
# The column is widened until the metric store rows keep gaps of about
# 20 um, the two macro halos. At 3000 x 1500 um the gaps of 32.6 um held
# repair buffers 235 um from the nearest spare flop, south of the macro
# rows' reach of any spare group.
export TOP_COLUMN_DENSITY = 0.525

# Fill
# With the tiles 0.6 um off drawn metal, one Metal2 window of the respin
# reached only 24.9% against the kit's 25%, so they keep 0.5 um off here,
# above the kit's 0.42 um.
export FILL_TILE_KEEP = 0.5
