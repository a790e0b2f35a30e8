# Layout settings of the hre block, by stage of the flow

export DESIGN_NAME = hre

# Platform
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Libraries by corner, RVT first. The SRAM views are typical only.
corner_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
export SLOW_LIB_FILES = $(call corner_libs,RVT,SS) $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS)
export TYPICAL_LIB_FILES = $(call corner_libs,RVT,TT) $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT)
export FAST_LIB_FILES = $(call corner_libs,RVT,FF) $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF)
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells. DFFHQx4 has no scan twin and the flops must map to DFFHQN so that
# the scan swap finds an SDFH of the same drive. Flops with an asynchronous
# control, negative-edge flops and latches have no use here.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
# LVT and SLVT serve the clock tree and timing repair only
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_L *_ASAP7_75t_SL
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Threads for every step
export NUM_CORES = 8

# Floorplan
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
# Outline frozen with the RTL: the width that the frozen netlist gave at
# CORE_UTILIZATION; empty to size the die from the netlist
export DIE_WIDTH = 138.672
export MACRO_HALO = 1.0
export MACRO_PIN_KEEPOUT = 3.0
export TAPCELL_DISTANCE = 20
# Pins from the abstract of an earlier release (a drop-in); empty to place
# them by interface. The pins were placed by interface for release 1.0, and
# every later build takes them from its committed abstract, since the chip
# floorplan is built on them and the pin placer follows the netlist.
export PIN_ABSTRACT = views/hre.lef
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing layers: signal on M2 to M7 (M1 holds the cell pins), supply
# only on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export TOP_SUPPLY_LAYER = M9
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Design-rule repair after global routing with scan_en released (route.tcl).
# On the layout with the alignment budget sign-off found ten pins of one
# scan enable net at 395 ps at SS behind an INVx1, which the modes' constant
# scan_en hid from the repair.
export SCAN_ENABLE_REPAIR = 1

# Scan
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_CFG = 1

# Placement
export PLACE_DENSITY = 0.62
# 1: the input port buffers are held against the repair (place.tcl)
export KEEP_PORT_BUFFERS = 0
# 1: fence the candidate lists into the lower centre for global placement
export LISTS_REGION = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree. The trunk and leaf buffers are SLVT and the ungated nets and
# pads LVT: an LVT leaf tree alone took the farthest leaves to 376 ps at
# SS, over the 350 ps limit.
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export FREE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MAX_SLEW = 50
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 50
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_PAD_STEP = 25

# Timing repair after the tree and at global route (ps)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Repair on the routed database (ps)
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# Fill and GDS. A gap next to a cell takes fill of that cell's threshold
# voltage, so every flavour is listed. The SRAMs have no layout of their own.
fill_cells = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
             DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
export FILL_CELLS = $(call fill_cells,R) $(call fill_cells,L) $(call fill_cells,SL)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Integration figures. The functional constraints carry the clk_cfg
# alignment budget in the crossings' uncertainty, so the figures give the
# slack beyond it at SS, TT and FF.
CROSSING_BUDGET_PS = 40
CROSSING_CORNERS = ss tt ff
