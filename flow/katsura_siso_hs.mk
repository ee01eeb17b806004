# Katsura-SISO release 4.0 layout settings (150 MHz speed grade of release 3.0)
# Release 3.0's settings, with the derivative's design description and
# constraints. What differs from them stands below.
include flow/katsura_siso_sp.mk
FLOW_SETTINGS += flow/katsura_siso_sp.mk

# Design description
DESIGN_JSON = hs/design.json

# Outline
# Run x1 of runs/speed_grade.rst (the derivative's RTL at release 3.0's
# outline) routed 2.086 mm2 of cells, the project's check's measure (no fill
# or decap). At 62% that is 3.365 mm2 beside the ten macros (0.932 mm2), a
# core of 4.296 mm2. A die of 2H x H with 10 um margins, (2H - 20)(H - 20) =
# 4.296 mm2, gives H = 1481 um: 2962 x 1481 um (4.387 mm2, under the 4.4 mm2
# limit).
export DIE_WIDTH = 2962
export DIE_HEIGHT = 1481
export DIE_AREA_LIMIT = 4.4

# Constraints: clk at 6.667 ns, crossings and resets within 6.6 ns
export FLOW_SDC = constraints/hs_func.sdc
PORT_CONSTRAINTS = constraints/hs_ports.tcl
