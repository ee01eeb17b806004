# Katsura-SISO release 2.0 layout settings

# Design description
DESIGN_JSON = lp/design.json

# Outline
# Five routed layouts gave 1.838 to 1.872 mm2 of cells (mean 1.854 mm2),
# as repair buffers and resizing differ from run to run: 62.99% of the core
# less the macros at 2984 x 1492 um, 61.24% at 3000 x 1500 um, 61.24% at
# 2994 x 1497 um, then 62.39% and 62.78% at 2982 x 1491 um. 2990 x 1495 um
# leaves 2.989 mm2, which the mean fills to 62.0% and the runs' extremes
# to 61.5% and 62.6%.
export DIE_WIDTH = 2990
export DIE_HEIGHT = 1495

# West column
# The column is widened until the metric store rows keep gaps of about
# 20 um, the two macro halos. At 3000 x 1500 um the gaps of 32.6 um held
# repair buffers 235 um from the nearest spare flop, south of the macro
# rows' reach of any spare group. At 2990 x 1495 um a density of 0.497
# gives a column of 156.1 um and gaps of 20.16 um.
export TOP_COLUMN_DENSITY = 0.497

# Fill
# With the tiles 0.6 um off drawn metal, one Metal2 window of the respin
# reached only 24.9% against the kit's 25%, so they keep 0.5 um off here,
# above the kit's 0.42 um.
export FILL_TILE_KEEP = 0.5

# South-edge test pins
# Release 1.0's order and places, west to east, each pin with the x of its
# centre in um, as read from release 1.0's final DEF (PINS, y 0.36 um).
export TEST_PIN_PLACES = \
  scan_in[0] 20.64 scan_in[10] 23.04 scan_in[11] 25.44 scan_in[12] 27.84 \
  scan_in[13] 30.24 scan_out[0] 32.64 scan_out[10] 35.04 scan_out[11] 37.44 \
  scan_out[12] 39.84 scan_out[13] 42.24 scan_out[14] 44.64 scan_out[15] 47.04 \
  scan_out[1] 49.44 scan_out[2] 51.84 scan_out[3] 54.24 scan_out[4] 56.64 \
  scan_out[5] 59.04 scan_out[6] 61.44 scan_out[7] 63.84 scan_out[9] 66.24 \
  scan_out[8] 68.64 jtag_trst_n 71.04 test_mode 73.44 jtag_tck 75.84 \
  jtag_tdi 97.44 scan_in[14] 99.84 scan_in[15] 102.24 scan_in[1] 104.64 \
  scan_in[2] 107.04 scan_in[3] 109.44 scan_in[4] 111.84 scan_in[5] 114.24 \
  jtag_tms 116.64 jtag_tdo 119.04 scan_in[6] 121.44 scan_in[7] 123.84 \
  scan_in[8] 126.24 scan_in[9] 128.64 scan_en 131.04
