# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
# At 2984 x 1492 um the routed cells came to 1.872 mm2 in 2.971 mm2 of core
# less the macros (62.99%), and at 3000 x 1500 um to 1.849 mm2 in
# 3.019 mm2 (61.24%). 2994 x 1497 um gives 2.997 mm2, which either fills to
# 61.7% to 62.5%.
export DIE_WIDTH = 2994
export DIE_HEIGHT = 1497

# West column
# The column is widened until the metric store rows keep gaps of about
# 20 um, the two macro halos. At 3000 x 1500 um the gaps of 32.6 um held
# repair buffers 235 um from the nearest spare flop, south of the macro
# rows' reach of any spare group.
export TOP_COLUMN_DENSITY = 0.485

# Fill
# With the tiles 0.6 um off drawn metal, one Metal2 window of the respin
# reached only 24.9% against the kit's 25%, so they keep 0.5 um off here,
# above the kit's 0.42 um.
export FILL_TILE_KEEP = 0.5
