# design
TOP = gimhaero_mld
LANES = 4
THREADS = 4
BUILD = build/flow

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT = L R SL
CELL_LEFS = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS = fakeram_256x128 fakeram7_64x256
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS = $(foreach vt,$(VT),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# synthesis
CLOCK_PERIOD_PS = 941
# 0 maps for the shortest delay. A target of one period let ABC trade speed for
# area, and its carry chains then missed by up to 150 ps more after placement.
ABC_DELAY_PS = 0
FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
ABC_DRIVER = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.898
TIEHI = TIEHIx1_ASAP7_75t_L H
TIELO = TIELOx1_ASAP7_75t_L L
MIN_BUFFER = BUFx2_ASAP7_75t_L A Y
SLVT_SHARE_MAX = 32

# floorplan
# the outline fixed at RTL freeze, from UTILISATION, ASPECT and CORE_HEIGHT_MIN
# applied to the area of the scan netlist at that time (doc/floorplan.rst)
UTILISATION = 54
ASPECT = 4
CORE_HEIGHT_MIN = 94
CORE_SIZE = 411.534 104.76
CORE_MARGIN = 1.08
REGION_SHARES = 5 40 20 35
PIN_CHANNEL = 16
TAPPED_BAND = 10
MACRO_HALO = 2
MACRO_GRID = *grid_memory*
MACRO_CHANNEL = *channel_memory*
MACRO_QUEUE_A = *queue_a*
MACRO_QUEUE_B = *queue_b*
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 8
PIN_LAYER_WEST = M4
PIN_LAYER_NORTH_SOUTH = M5
SCAN_CHAINS = 16

# power grid
TOP_SIGNAL_LAYER = M7
SUPPLY_PIN_LAYER = M9

# placement
PLACE_DENSITY = 0.68
PLACE_TIMING_DRIVEN = 1
ROUTING_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7

# operand cloning
OPERAND_REGISTERS = *operand_stage.order_* *candidate_lane.order_* *candidate_lane.operand_*
OPERAND_LOADS_MAX = 24

# clock trees
CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CLOCK_SPINE_BUFFER = BUFx12f_ASAP7_75t_L
CLOCK_SPINE_PITCH = 100
# spine: a spine fed from the west pin. centre: a trunk to the core centre in
# CLOCK_TRUNK_STAGES buffers and a binary tree of CLOCK_TREE_LEVELS levels
# along the core, whose ends feed the taps and gates.
CLOCK_TRUNK = spine
CLOCK_TRUNK_STAGES = 2
CLOCK_TREE_LEVELS = 3
CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
CLOCK_FEED_BUFFER = BUFx8_ASAP7_75t_L
CLOCK_FEED_RADIUS = 10
# the buffer between a spine net and its taps and feeds; empty for none
CLOCK_RIB_BUFFER = BUFx12f_ASAP7_75t_L
# the cell of every clock gate after the tree stage; empty keeps synthesis's
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_WIRE_LAYER = M5
CLOCK_CLUSTER_SIZE = 20
CLOCK_CLUSTER_DIAMETER = 40
CLOCK_LEAF_SPAN = 60
BUS_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
CLOCK_DELAY_BUFFER = BUFx8_ASAP7_75t_L
# delay buffers that drive one pin: the input of a branch or of a leaf's driver
CLOCK_CHAIN_BUFFER = BUFx2_ASAP7_75t_L
CLOCK_BRANCH_BALANCE_PS = 10
CLOCK_BALANCE_PS = 25
BUS_CLOCK_MATCH_PS = 15
SETUP_MARGIN_PS = 10
# against the slew and capacitance limits, in percent
SLEW_MARGIN_PCT = 20
CAP_MARGIN_PCT = 20
HOLD_MARGIN_PS = 15

# routing
ROUTE_THREADS = 12
ROUTE_ITERATIONS = 64

# ECO
# the router holds the whole routed block, 14 GB on four threads
ECO_THREADS = 8
# the repair aims 5 ps above zero, the targets of setup at SS and hold at FF,
# since the nets that it touches are drawn again after it; at 3 ps, run 35
# ended at +3.3 ps of setup and +3.2 ps of hold
ECO_SETUP_MARGIN_PS = 5
ECO_HOLD_MARGIN_PS = 5
# slew and capacitance are repaired on the extracted wires with these margins
# (runs 27 and 28 missed the slew limit on one net whose repair ran only on
# the global-route estimate)
ECO_SLEW_MARGIN_PCT = 10
ECO_CAP_MARGIN_PCT = 10
# the clk leaves are brought into a window of ECO_CLOCK_WINDOW_PS by their
# extracted arrivals at the slow corner, against the limit of 80 ps on the
# register skew, which leaves 20 ps for the nets drawn again. A delay buffer
# of CLOCK_DELAY_BUFFER ahead of a leaf's registers adds about
# ECO_CLOCK_STEP_PS (24.4 ps a buffer in the leaf balancing of run 21).
ECO_CLOCK_WINDOW_PS = 60
ECO_CLOCK_STEP_PS = 25
# each pass of the ECO's router ends after ECO_ROUTE_ITERATIONS iterations,
# and ECO_ROUTE_ROUNDS passes are allowed. In run 20 the first pass held its
# fewest markers (4, on a kept net) from iteration 5 to 31, and the wider
# rip-ups of the later iterations raised them to 261 by iteration 64. A
# marker held by a kept net is cleared by the next pass, which draws that
# net again.
ECO_ROUTE_ITERATIONS = 16
ECO_ROUTE_ROUNDS = 3
# sessions of the ECO's router: a session that stops on a pin without an
# access point (DRT-1231) is started again with that pin's net drawn again too
ECO_ROUTE_SESSIONS = 3
# rounds of repair, each on the extracted database of the last. The first
# brings the clock leaves together and repairs, and each further round
# repairs what still misses in either mode. The stage fails when the database
# after the last round still misses.
ECO_REPAIR_ROUNDS = 3

# finishing
# the stage whose database is filled and extracted, eco or route (which
# leaves the ECO out)
FINISH_FROM = eco
FILL_CELLS = $(foreach vt,$(VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY = fakeram.*
