# Katsura-SISO release 3.0 layout settings (single-port metric store)

# Design description
DESIGN_JSON = sp/design.json

# Outline
# Release 2.0 routed 1.861 mm2 of cells from 1.539 mm2 synthesized (x1.21),
# so the derivative's 1.594 mm2 would route at about 1.93 mm2, a core of
# 4.045 mm2 at 62% beside the ten macros (0.932 mm2) and a die of 2874 x
# 1437 um. Placed at that size (run p2 of runs/single_port.rst), the chosen
# floorplan held 1.857 mm2 of cells. Release 2.0 grew by 2.4% from placement
# to the routed layout, which gives 1.902 mm2 and, at 62%, 3.067 mm2 beside
# the macros, a core of 3.999 mm2. A die of 2H x H with 10 um margins,
# (2H - 20)(H - 20) = 3.999 mm2, gives H = 1429 um: 2858 x 1429 um
# (4.084 mm2, under the 4.2 mm2 limit).
export DIE_WIDTH = 2858
export DIE_HEIGHT = 1429

# Floorplan
# Every macro is the single-port 256x64. Each engine has its symbol buffer
# and two rows of two, one pair a row (STORE_PAIR_INSTANCE within the
# engine), and the settings' 2P macro is not in the netlist.
FLOORPLAN_SCRIPT = flow/floorplan_sp.tcl
export STORE_MACRO = $(SRAM_1P)
export STORE_PAIR_INSTANCE = u_store.pairs\[%d\]
SRAM_MACROS = $(SRAM_1P)

# Metric store rows
# The outer rows stand against the west column, over the correlator and the
# forward recursion that writes them, and the inner rows against the east
# side, so each band has one macro row along either edge of its west and
# east halves. With both rows over the east end (STORE_OUTER_ROWS = east,
# configuration katsura_siso_sp_alt) the global route of the placed layout
# overflowed on 108 edges against 66 here and took 2.3% more wire (runs p1
# and p2 of runs/single_port.rst).
export STORE_OUTER_ROWS = west

# Pictures
# Each configuration draws into pictures of its own, so that release 1.0's
# stay as they are.
ROUTED_PICTURE = doc/layout_$(CONFIG:katsura_siso_%=%).png
README_PICTURE = doc/layout_$(CONFIG:katsura_siso_%=%)_placed.png

# Fill
# As in release 2.0, the tiles keep 0.5 um off drawn metal.
export FILL_TILE_KEEP = 0.5

# Pins
# The pins keep release 1.0's edges and order, as in release 2.0.
PIN_ORDER_ARGS = --pin-order $(PIN_ORDER_FILE)

# South-edge test pins at release 1.0's places (see flow/katsura_siso_lp.mk)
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
