# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef

LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_PADS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIB_PADS_TYP = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
LIB_PADS_FAST = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
LIB_SRAM_SLOW = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LIB_SRAM_TYP = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
LIB_SRAM_FAST = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# synthesis
SYNTH_PERIOD_NS = 8.316
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*
TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X

# floorplan
CORE_UTILIZATION = 0.52
PAD_WIDTH = 80
PAD_DEPTH = 180
BOND_PAD = bondpad_70x70
BOND_PAD_SIZE = 70
SEAL_RING_OFFSET = 70
PAD_GAP_MIN = 5
CORE_TO_PAD_MIN = 40
# outline that the floorplan derived at RTL freeze, on which the pad table is drawn
DIE_SIDE = 2685
FRAMER_ROWS = 20
FRAMER_UTILIZATION = 0.55

# macros
SRAM_CHANNEL = 70
SRAM_HALO = 4
SRAM_PAIR_GAP_MIN = 1.0
FRAMER_HALO = 4
FRAMER_TO_CORE_EAST = 40
SRAM_TO_FRAMER = 220
READ_BAND = 40

# power grid
# The ring's VDD and VSS sides on TopMetal2 are lines wider than 5 um that run side by side for the whole core, so
# the kit's recommended rule TM2.bR wants at least 5 um between them; 6 um is given.
CORE_RING_WIDTH = 10
CORE_RING_SPACING = 6
GRID_PITCH = 75.6
GRID_WIDTH = 2.2
SRAM_STRAP_PITCH = 20
FRAMER_STRAP_PITCH = 37.8

# placement
TOP_PLACE_DENSITY = 0.6
FRAMER_PLACE_DENSITY = 0.8
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# spare cells: kind, cell and count in each group (flow/spares.tsv places the groups), and the loads of one tie cell,
# which is the kit's fanout limit
SPARE_CELLS = inv:sg13g2_inv_2:1 nand:sg13g2_nand2_1:1 nor:sg13g2_nor2_1:1 aoi:sg13g2_a21oi_1:1 oai:sg13g2_o21ai_1:1 \
	mux:sg13g2_mux2_1:1 buf:sg13g2_buf_2:1 flop:sg13g2_sdfrbpq_1:1 diode:sg13g2_antennanp:1
SPARE_CELLS_TOP = inv:sg13g2_inv_2:2 nand:sg13g2_nand2_1:2 nor:sg13g2_nor2_1:2 aoi:sg13g2_a21oi_1:1 oai:sg13g2_o21ai_1:1 \
	mux:sg13g2_mux2_1:1 buf:sg13g2_buf_2:2 flop:sg13g2_sdfrbpq_1:1 diode:sg13g2_antennanp:2
SPARE_TIE_LOADS = 8
# distance from a group's centre to its anchor that the floorplan check accepts
SPARE_REACH = 40
SPARE_REACH_TOP = 80

# clock tree
# link_framer: its trees clock 8 to 70 registers each within a block 232 um wide, and every one of its clock buffers
# took this cell; sg13g2_buf_4 in place of sg13g2_buf_8 cut them from 3,110 to 2,050 um2 in each framer
# (runs/top_sixth_pass.rst)
CTS_ROOT_BUFFER = sg13g2_buf_4
CTS_TRUNK_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFER_DISTANCE = 150
CTS_ROOT_BUFFER_TOP = sg13g2_buf_16
CTS_BUFFERS_TOP = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_BUFFER_DISTANCE_TOP = 400
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.05
HOLD_BUFFER_PERCENT = 8
CTS_TRUNK_STEP = 700
CTS_SINK_BUFFER = sg13g2_buf_4
# budget for the latest core_clk sink on placement wires, 0.6 ns below the limit for what routing adds
CTS_BALANCE_TARGET = 2.9
CTS_BALANCE_LIMIT = 5.0
# delay of one sg13g2_dlygate4sd1_1 behind a leaf wire at the slow corner
CTS_BALANCE_STEP = 0.2
# SRAM clock pins are balanced this far ahead of the latest sink, at slow, for the SRAMs' input hold time
CTS_SRAM_LEAD = 0.1

# routing
GRT_ADJUST_METAL2 = 0.2
GRT_ADJUST_METAL3 = 0.15
GRT_ADJUST_UPPER = 0.1
FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
# decoupling cells before detailed routing (flow/decap.tcl), each with its capacitance between VDD and VSS in fF at
# the typical corner (make decap-capacitance); the share of each gap between cells that they take; and the bands
# outside the SRAM and framer pin edges that they leave to the post-route sessions
DECAP_CELLS = sg13g2_decap_8 35.5 sg13g2_decap_4 17.9
DECAP_SHARE = 0.5
DECAP_SRAM_BAND = 70
DECAP_FRAMER_BAND = 40
ANTENNA_CELL = sg13g2_antennanp
# largest distance from a framer or SRAM pin to the diode on its net that stands beside it (flow/pin_diodes.tcl),
# in um from the pin to the diode's centre, along x and y: on the fifth base's clock tree, legalising a diode at
# each of the 1,906 pins left 34 of them 40 to 91 um off, at the SRAM data pins where the channel is fullest
PIN_DIODE_DISTANCE = 100

# clock corrections on the routed top at slow (flow/eco_clock.tcl): sink slew that gets a buffer at distant sink
# groups, the distance that makes a group, the latest sinks that lose a delay cell, and the skew below the
# latest sink that gets a delay cell
ECO_CLOCK_SLEW = 0.18
ECO_CLOCK_GROUP = 150
ECO_CLOCK_LATE = 0.1
ECO_CLOCK_SKEW = 0.5
# setup sizing on the extraction (flow/eco_size.tcl): paths under this slack are sized, for at most this many rounds
ECO_SIZE_MARGIN = 0.1
ECO_SIZE_ROUNDS = 20
# the buffer that takes the loads of a driver over its electrical limits where the driver cannot grow
ECO_DRIVE_BUFFER = sg13g2_buf_4
ECO_DRIVE_MACRO_SLEW = 0.54
ECO_DRIVE_FRAMER_SLEW = 0.5
# standard-cell outputs count as over their capacitance limit from this share below it
ECO_DRIVE_CAP_MARGIN = 0.15
# SRAM inputs with less hold slack than this on the extraction get a delay cell at the pin
ECO_SRAM_HOLD_MARGIN = 0.08
# farthest that a session may place such a delay cell from its SRAM pin, centre to pin, in um
ECO_SRAM_PIN_DISTANCE = 40
# TTC buffer entries with less capture hold slack than this on the extraction get a delay cell
ECO_CAPTURE_HOLD_MARGIN = 0.2

# metal-only ECO of release 1.4: its rerouted nets stay below Metal5, which is held with the grid's layers, and
# within this margin around their pins
ECO_TOP_ROUTING_LAYER = Metal4
ECO_ROUTE_MARGIN = 30
ECO_ROUTE_ITERATIONS = 6
ECO_ROUTE_PASSES = 4
