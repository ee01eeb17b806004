# Katsura-SISO release 3.0 layout settings, both store rows at the east end

include flow/katsura_siso_sp.mk
FLOW_SETTINGS += flow/katsura_siso_sp.mk

# Metric store rows
# The floorplan that release 3.0 did not keep: the outer rows stand against
# the east side too, over the backward recursion and combine that read both
# rows, so each band has its two macro rows over its east half.
export STORE_OUTER_ROWS = east
