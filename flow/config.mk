# Katsura-SISO layout settings

export DESIGN = katsura_siso
export ENGINES = 2
export THREADS = 8

# Kit
# Sign-off reads the flow platform's views wherever it has them, so the
# layout is built from the same ones. The 2P macro is only in the kit.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P = RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_1P).lef \
                    $(PDK_REF)/sg13g2_sram/lef/$(SRAM_2P).lef
export LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_SLOW = $(PLATFORM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                         $(PDK_REF)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export MACRO_LIBS_FAST = $(PLATFORM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                         $(PDK_REF)/sg13g2_sram/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export SRAM_1P SRAM_2P
export WIRE_RC = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Wire capacitance by corner
# The kit's extraction rules are nominal only. Sign-off scales capacitance by
# the spread of the kit's other rule sets, and the flow's estimates and
# extraction take the same factors.
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88

# Cells
# The clock gate without a test enable is barred, so that every gate opens in
# scan shift. The bus keeper and sg13g2_dfrbp_2 are barred as in the kit's
# flow platform.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export SCAN_CELL_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1
export TIE_LOW_CELL = sg13g2_tielo

# Synthesis
export SYNTH_KEEP_MODULES = siso_engine
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sg13g2_sdf*

# Outline
export DIE_WIDTH = 3140
export DIE_HEIGHT = 1570
export CORE_MARGIN = 10
export DIE_AREA_LIMIT = 7.0
export TARGET_UTILIZATION = 62
export UTILIZATION_TOLERANCE = 0.5
export MAX_BAND_UTILIZATION = 70

# Macro rows
export MACRO_HALO = 10
export MACRO_GAP = 20
# Six rows, for a channel of at least 20 um between the middle macro rows
export CHANNEL_HEIGHT = 22.68
export ENGINE_INSTANCE = engines\[%d\].u_engine
export TOP_COLUMN_GROWTH = 1.3
export TOP_COLUMN_DENSITY = 0.6
export LANE_COLUMN_WIDTH = 40

# Pins
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export INPUT_PIN_SPAN = 300
export TEST_PIN_SPAN = 400

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export TOP_SUPPLY_LAYER = TopMetal2

# Power grid
export SUPPLY_TAPS = 5
export SUPPLY_TAP_WIDTH = 12
export NORTH_BUS_WIDTH = 24
export TOPMETAL1_STRAP_WIDTH = 10
export TOPMETAL1_STRAPS_PER_TAP = 13
export TOPMETAL2_STRAP_WIDTH = 10
export TOPMETAL2_STRAP_PITCH = 100
export MACRO_STRAP_WIDTH = 2
export MACRO_STRAP_PITCH = 20

# Placement
export PLACE_DENSITY = 0.68
export SCAN_CHAINS = 16
# Synchronizer flops: siso_sync instances end in _sync, and siso_reset_sync
# instances in _sync or _reset.
export SYNC_FLOPS = *_sync.stage* *_reset.stage*
export TIMING_DERATE = 0.05

# Spare cells
# Each group has its own tie-high and tie-low cells (TIE_LOW_CELL), as many
# as keep each within the kit's fanout limit of SPARE_TIE_FANOUT. Inputs of
# the SPARE_TIED_HIGH cells go high and all others low, which holds the flop
# in reset. SPARE_DISTANCE is measured from cell centre to group centre.
export SPARE_PREFIX = spare_
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_LOGIC = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                     sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
export SPARE_TIED_HIGH = sg13g2_nand2_1
export SPARE_PITCH = 170
export SPARE_DISTANCE = 150
export SPARE_AREA_PERCENT = 1.0

# Clock tree
# A skew bound of 0.3 ns let the tree clock the metric store's read registers
# 0.39 ns after the combine's registers that they feed, on the worst path of
# the design. At 0.15 ns the routed skew is 0.25 ns.
export CTS_ROOT_CELL = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export HOLD_MARGIN = 0.1

# Routing
export CLOCK_TREE_LAYERS = Metal5-TopMetal1
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
export ROUTE_ADJUST_UPPER = 0.15
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# ECO
# Slack that the repair on extracted wires keeps in hand at every corner
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
# Percent of the slew and capacitance limits kept in hand
export ECO_ELECTRICAL_MARGIN = 10

# GDS
# The flow platform's layer map puts pins on datatype 2 beside the drawing
# and their names on datatype 25, as the kit's decks read them.
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(PLATFORM_DIR)/gds/$(SRAM_1P).gds \
                   $(PDK_REF)/sg13g2_sram/gds/$(SRAM_2P).gds

# Fill
# The kit's filler runs in place and fills Metal1, TopMetal1 and TopMetal2.
# Activ and GatPoly meet their windows without fill. The kit's 1 um squares
# leave Metal2 to Metal5 below their minimum density, so these layers get
# the flow's own tiles instead. Fill stays 3 um inside the die edge, which is
# the fill spacing of the top metals to a neighbour's shapes, and 1 um off
# each SRAM's outline on the layers that the SRAM draws.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILLER = $(KIT_KLAYOUT)/tech/scripts/filler.py
KIT_FILL_OPTIONS = -rd no_activ
FILL_TILE_LAYERS = Metal2 Metal3 Metal4 Metal5
FILL_MARGIN = 3
FILL_MACRO_MARGIN = 1
