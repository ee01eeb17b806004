# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
# Release 1.0's routed cells came to 1.20 times its synthesized cell area.
# The respin's 1.539 mm2 of synthesized cells so give about 1.85 mm2
# routed, which fills 62% of the core less the macros at 2984 x 1492 um.
export DIE_WIDTH = 2984
export DIE_HEIGHT = 1492
