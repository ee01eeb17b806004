# Katsura-SISO release 3.0 layout settings (single-port metric store)

# Design description
DESIGN_JSON = sp/design.json

# Outline
# First estimate from release 2.0's routed cell area (1.861 mm2) with about
# 0.04 mm2 more for the store's read and write registers, at 62% over the
# core less the ten macros (0.932 mm2), 2:1.
export DIE_WIDTH = 2850
export DIE_HEIGHT = 1425

# Fill
# As in release 2.0, the tiles keep 0.5 um off drawn metal.
export FILL_TILE_KEEP = 0.5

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
