# Katsura-SISO release 4.0 layout settings (150 MHz speed grade of release 3.0)
# Release 3.0's settings, with the derivative's design description and
# constraints. What differs from them stands below.
include flow/katsura_siso_sp.mk
FLOW_SETTINGS += flow/katsura_siso_sp.mk

# Design description
DESIGN_JSON = hs/design.json

# Constraints: clk at 6.667 ns, crossings and resets within 6.6 ns
export FLOW_SDC = constraints/hs_func.sdc
PORT_CONSTRAINTS = constraints/hs_ports.tcl
