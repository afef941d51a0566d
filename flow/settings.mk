# ==================================================================
# settings.mk
# Implementation settings by flow stage
# ==================================================================

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------
DESIGN             = pinedale_csi
PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
LIB_DIR            = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR            = $(PLATFORM_DIR)/lef

RTL_FILES         ?= $(sort $(wildcard rtl/*.v))
PLL_LEF           ?= views/csi_pll.lef
PLL_LIB_SS        ?= views/csi_pll_ss.lib
FUNC_SDC          ?= constraints/func.sdc
SHIFT_SDC         ?= constraints/shift.sdc
THREADS           ?= 4

# LVT comes first because it gives the flops and clock buffers
VT_TAGS            = L R SL
VT_NAMES           = LVT RVT SLVT

TECH_LEF           = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS          = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS         = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x256.lef $(PLL_LEF)

SS_CELL_LIBS       = $(foreach vt,$(VT_NAMES), \
                     $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SS_MACRO_LIBS      = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib $(PLL_LIB_SS)

FF_CELL_LIBS       = $(foreach vt,$(VT_NAMES), \
                     $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
                     $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
FF_MACRO_LIBS      = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib views/csi_pll_ff.lib

TT_CELL_LIBS       = $(subst _SS_,_TT_,$(SS_CELL_LIBS))
TT_MACRO_LIBS      = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib views/csi_pll_tt.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
CLOCK_PERIOD_PS    = 1250
DFF_LIB            = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ADDER_MAP          = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
TIE_LO             = TIELOx1_ASAP7_75t_L L
TIE_HI             = TIEHIx1_ASAP7_75t_L H
KEEP_MODULES       = csi_sync csi_clock_mux

# DFFHQx4 and DFFLQx4 have no scan twin, and clock gates come from the
# RTL wrappers only
DONT_USE           = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
SCAN_CHAINS        = 64
SCAN_MAX_LENGTH    = 500
SCAN_ENABLE        = scan_en
SCAN_IN            = scan_in
SCAN_OUT           = scan_out

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Core area is (cells x (1 + growth) + macros) / utilization. Scan is
# already in the netlist that the floorplan reads, so the growth
# allowance covers taps, repair buffers and hold buffers only.
CORE_UTIL          = 0.52
CORE_UTIL_TOL      = 0.025
CELL_GROWTH        = 0.10
ASPECT_RATIO       = 1.4
CORE_MARGIN        = 2.16
# Fixed at RTL freeze from make outline: 52% at global placement, 1.4 wide
CORE_WIDTH         = 362.880
CORE_HEIGHT        = 259.200
PLL_INSTANCE       = u_clk_rst.u_pll
PLL_HALO           = 6.0
MACRO_HALO         = 1.0
CHANNEL_256X128    = 15.0
CHANNEL_64X256     = 20.0
PAIR_GAP           = 2.0
CLOCK_LOGIC_WIDTH  = 10.0
CENTRE_BAND_OFFSET = 40.0
TAP_CELL           = TAPCELL_ASAP7_75t_L
TAP_DISTANCE       = 25
PIN_LAYER_H        = M4
PIN_LAYER_V        = M5
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M7
MIN_CLOCK_LAYER    = M4
RESERVED_LAYER     = M7
RESERVED_EVERY     = 3

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
STRAP_PITCH        = 15.0
STRAP_WIDTH        = 1.6
# Cuts across each M2-to-M9 via stack under a strap (flow/pdn.tcl)
STACK_COLUMNS      = 4
# M8 straps over the rails of their own net, one pair every
# M8_STRAP_ROWS rows (an even count with an odd half), and over every
# MEMORY_M8_PINS-th supply pin of each net on the memories
M8_STRAP_WIDTH     = 0.40
M8_STRAP_ROWS      = 6
MEMORY_M8_PINS     = 4
# M9 side straps beside each core strap: at most 2 um wide (M9.W.5) and
# 1 um from any other M9 (M9.S.8), so that the two nets' side straps
# share the 5.9 um between neighbouring straps
M9_SIDE_WIDTH      = 1.44
M9_SIDE_SPACE      = 1.0
# PLL straps: M9 at PLL_STRAP_PITCH, M8 at PLL_M8_PITCH, each net
PLL_STRAP_WIDTH    = 1.6
PLL_STRAP_PITCH    = 5.376
PLL_M8_WIDTH       = 0.96
PLL_M8_PITCH       = 3.072
# Drop at placement (flow/ir.tcl), at the typical corner's supply. The
# activity gives the logic about the 58 mW of run r08's workload.
SUPPLY_VOLTAGE     = 0.70
LIMITS_FILE        = signoff/pinedale_csi.limits.toml
IR_ACTIVITY        = 0.27

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
PLACE_DENSITY      = 0.62
SYNC_FIRST_STAGE   = *capture_stage_reg

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
CLOCK_WIRE_LAYER   = M5
CORE_CLOCK_MUX     = u_clk_rst.u_core_clk_mux.u_and_or
APB_CLOCK_MUX      = u_clk_rst.u_apb_clk_mux.u_and_or
CLOCK_MUX_CELL     = AO22x2_ASAP7_75t_SL
REF_BUFFER         = BUFx6f_ASAP7_75t_L
TRUNK_STAGES       = 4
# Origins of the trunk's stages (x y, um), each on a row whose lower rail
# is VDD: the grid leaves that rail's stacks out along the stage's M6 run
# (pdn.tcl), so that the 0.160 um M6 wire fits, and the clock stage puts
# the stages here (cts.tcl). They lie on the line from beside the clock
# multiplexer, as placed in runs r14 to r17, to the tap at the centroid
# of the registers, which those runs' placements put at (157.2, 128.2) um.
TRUNK_POINTS       = 52.326 45.090 87.858 72.630 122.418 100.170 157.248 128.250
TRUNK_FIRST_CELL   = INVx4_ASAP7_75t_SL
TRUNK_CELL         = INVx13_ASAP7_75t_SL
# Width of the trunk's M6 wires, as the clock stage's rule gives it (flow/cts.tcl);
# checked on the routed wires by checks/check_layout.tcl
TRUNK_M6_WIDTH     = 0.16
OUT_BUFFER         = BUFx12f_ASAP7_75t_SL
CLOCK_GATE_CELL    = ICGx5_ASAP7_75t_SL
# Leaf drivers: clock gate clones and leaf buffers, each with at most
# LEAF_SINKS registers within LEAF_SPAN um and no buffer below it
LEAF_SINKS         = 16
LEAF_SPAN          = 40.0
LEAF_BUFFER_CELL   = BUFx4f_ASAP7_75t_SL
MEMORY_CLOCK_CELL  = BUFx12f_ASAP7_75t_SL
# Buffer levels above the leaf drivers, from the root down: the ways
# each level splits its region into, and its cell
TREE_LEVELS        = 2 BUFx24_ASAP7_75t_SL 4 BUFx24_ASAP7_75t_SL 4 BUFx24_ASAP7_75t_SL 4 BUFx24_ASAP7_75t_SL
APB_TREE_LEVELS    = 4 BUFx12f_ASAP7_75t_SL
# Farthest a tree buffer moves from its loads' centre to a row segment
# fed by both supplies on either side (cts.tcl, quiet_spot), in um
QUIET_SPOT_RANGE   = 12
# Longest side, in um, of the leaf drivers under one last-level buffer;
# a wider part is halved (cts.tcl, last_level_parts)
LAST_LEVEL_SPAN    = 40
# Trunk and upper tree nets, routed on M6 and M7 under the trunk rule
UPPER_CLOCK_NETS   = core_clk_trunk_* core_clk_tap clk_core_?_net clk_core_?_?_net
SETUP_REPAIR       = 1
HOLD_REPAIR        = 1
HOLD_MARGIN_PS     = 10
# Hold margin of the scan inputs that scan_in ports feed (flow/scan_hold.tcl)
SCAN_IN_HOLD_MARGIN_PS = 120
# Clock uncertainty at the memories' clock pins in the flow's repair
# (flow/common.tcl, memory_margins), the SDC's own included
MEMORY_SETUP_UNCERTAINTY_PS = 80
MEMORY_HOLD_UNCERTAINTY_PS  = 40
# Hold uncertainty at the APB tree's register clock pins in the ECO's
# shift repair (flow/eco_shift.tcl), the SDC's 10 ps included: the new
# delay chain's nets have no wires there, and routed they clocked those
# registers 14.6 ps later at SS in run r15
APB_SHIFT_HOLD_UNCERTAINTY_PS = 30
# Margins of repair_design on the Liberty slew and capacitance limits, in
# percent: run r09 ended with 186 pins over 320 ps at SS after routing
SLEW_MARGIN        = 20
CAP_MARGIN         = 10
# The ECO splits each net whose slew on the extracted wires lies within
# ECO_SLEW_MARGIN percent of its limit, with a buffer of ECO_SLEW_CELL,
# ahead of its routing of the whole block (eco_cells.tcl, split_slow_nets)
ECO_SLEW_MARGIN    = 10
ECO_SLEW_CELL      = BUFx12f_ASAP7_75t_R
SCAN_HOLD_CELLS    = HB4xp67_ASAP7_75t_R 34 HB1xp67_ASAP7_75t_R 12
SETUP_REPAIR_TNS   = 10
# Share of setup-violating endpoints that the ECO's repair works on, in
# percent: on the routed database every one (the stages before work on
# the worst tenth, which kept their run time down)
ECO_SETUP_TNS      = 100
# Cells this close to a changed cell, in um along its row, have their
# nets routed again by the ECO
NEIGHBOUR_SPAN     = 1.0
# ECO routing: all (every signal net again along its guides) or changed
# (the changed nets and their neighbours beside the old wires)
ECO_ROUTE          = all
# The clock ECO on the routed database (eco_clock.tcl): each
# first-level buffer moves CLOCK_ECO_TOP_SHARE of the way toward the
# trunk's last stage. Registers clocked later than CLOCK_ECO_TARGET_PS
# at SS from the PLL pin get their last-level buffer's net split where
# the leaf driver's input comes more than CLOCK_ECO_NET_PS after the
# buffer's output, or else their leaf driver's net where the register
# comes more than CLOCK_ECO_LEAF_PS after the leaf driver's output, with
# at most CLOCK_ECO_PARENT_LOADS clones added to any one net: each
# clone is a load on the net above it, and with no such bound the
# placement estimate on r21's database put the registers under nets
# that took three clones up to 7.6 ps later (runs/r22_clock_eco.rst,
# section 2).
CLOCK_ECO_TOP_SHARE    = 0.33
CLOCK_ECO_TARGET_PS    = 346
CLOCK_ECO_NET_PS       = 8
CLOCK_ECO_LEAF_PS      = 5
CLOCK_ECO_PARENT_LOADS = 1

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
GRT_ADJUSTMENT     = 0.15
GRT_ITERATIONS     = 10
GRT_HOLD_REPAIR    = 0
DRT_END_ITERATION  = 64
# Delay cells, longest first, and the most cells in all, on the APB
# multiplexer's test input (test_clock_balance.tcl)
TEST_CLOCK_DELAY   = HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
TEST_CLOCK_CELLS   = 12
# How much later the APB registers clock at the slow and the fast corner
# once the ECO has routed the chain that its shift step builds on
# unrouted nets (flow/eco_shift.tcl): run r18 read 20.8 to 21.3 ps and
# 12.7 to 12.8 ps
TEST_CLOCK_ROUTE_ALLOWANCE_PS = 21 13
# Buffer at each port that switches and has none (ECO); clock inputs
# are the clock tree's
PORT_BUFFER_CELL   = BUFx4_ASAP7_75t_R
PORT_BUFFER_SKIP   = apb_pclk test_clk ref_clk
# Memory and swap that detailed routing and the ECO ask for before they
# start (Makefile guard): the largest peak of the routing and ECO stages
# of runs r13 to r20, 26.6 GB on fourteen threads (the runs' records),
# and a fifth more. It fits a machine of 48 GiB with no swap.
ROUTE_MEMORY_GB    = 32

# ------------------------------------------------------------------
# Final
# ------------------------------------------------------------------
# Database that the final stage fills and streams: the threshold swap
# after the timing ECO (8_eco_vt), the timing ECO's (8_eco), which routes
# the whole block again, or the routed one (8_route)
FINAL_SOURCE       = 8_eco_vt
# Setup slack in ps that the threshold swap on the routed ECO database
# works to, on the flow's extraction (eco_vt.tcl)
VT_SWAP_MARGIN_PS  = 5
FILL_CELLS         = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS           = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------
BUMP_PITCH         = 50.0
BUMP_PAD           = 16.0
SOURCES_FILE       = signoff/pinedale_csi.sources.toml
