# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
# Release 1.0's routed cells came to 1.20 times its synthesized cell area.
# The respin's 1.539 mm2 of synthesized cells so give about 1.85 mm2
# routed, which fills 62% of the core less the macros at 2984 x 1492 um.
export DIE_WIDTH = 2984
export DIE_HEIGHT = 1492

# Fill
# With the tiles 0.6 um off drawn metal, one Metal2 window of the respin
# reached only 24.9% against the kit's 25%, so they keep 0.5 um off here,
# above the kit's 0.42 um.
export FILL_TILE_KEEP = 0.5
