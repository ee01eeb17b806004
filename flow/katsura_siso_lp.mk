# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
export DIE_WIDTH = 3140
export DIE_HEIGHT = 1570
