# Flow settings for hmc

# Design and run
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/hmc
THREADS     ?= 4

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef
TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
SITE          = asap7sc7p5t
MACROS        = fakeram_256x64 fakeram7_64x28

# Logic and flops map to LVT, which meets the core period at the slow corner.
# RVT is loaded beside it, so that the resizer can later trade slack for
# leakage. SLVT is not used.
VT_FLAVORS = L R

# Synthesis
SYNTH_CORNER     = SS
SYNTH_PERIOD_PS  = 900.9
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_KEEP_CELLS = ICG*
SYNTH_TIE_HI     = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LO     = TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER     = BUFx2_ASAP7_75t_L A Y

# Floorplan
FLOOR_UTILIZATION   = 52
FLOOR_ASPECT        = 1.5
FLOOR_ASPECT_LIMIT  = 1.65
FLOOR_CORE_MARGIN   = 2.16
FLOOR_KEEPOUT_WIDTH_DIVISOR  = 6
FLOOR_KEEPOUT_HEIGHT_DIVISOR = 4
FLOOR_KEEPOUT_EXTRA = 5
FLOOR_BOTTOM_BAND   = 30
FLOOR_CHANNEL       = 14
FLOOR_CLUSTER_GAP   = 2
FLOOR_STACK_GAP     = 2
FLOOR_INDEX_GAP     = 0.54
FLOOR_MACRO_HALO    = 1.08
FLOOR_ROW_MIN_WIDTH = 4.32
FLOOR_TAP_CELL      = TAPCELL_ASAP7_75t_L
FLOOR_TAP_DISTANCE  = 25
FLOOR_PIN_HORIZONTAL = M4
FLOOR_PIN_VERTICAL   = M5
FLOOR_SIGNAL_LAYERS  = M1-M7
FLOOR_CLOCK_LAYERS   = M4-M7

# Scan
SCAN_CHAINS_CORE = 14
SCAN_CHAINS_WORD = 1
SCAN_CHAINS_HCLK = 1
SCAN_SWAP        = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_SYNC_REGISTER = stage

# Spare cells (flow/spares.tcl; the plan is in the specification, Floorplan,
# Spare cells). One group of SPARE_MIX in two abutted rows, each row with
# its own tie cell, for every SPARE_AREA_PER_GROUP um2 of a unit's
# synthesized cells, and at least one for each clock domain of a unit with
# SPARE_MIN_FLOPS registers or more. No cell that REPAIR_DONT_USE or the late
# kit (SPARE_BANNED, as in scripts/late_kit.py) bars, and none in SLVT.
SPARE_PREFIX         = spare_
SPARE_CELL_SUFFIX    = _ASAP7_75t_L
SPARE_MIX            = INVx2:2 INVx4:1 BUFx2:2 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 AO22x1:1 XOR2x1:1 XNOR2x1:1 DFFHQNx1:2
SPARE_TIE            = TIELOx1_ASAP7_75t_L
SPARE_ROWS           = 2
SPARE_AREA_PER_GROUP = 120
SPARE_MIN_FLOPS      = 16
SPARE_REACH          = 25
SPARE_CLEARANCE      = 1
SPARE_BANNED         = XOR2xp5* XNOR2xp5* MAJIxp5* AOI333* OAI333*
CHECK_SPARE_SHARE_MIN = 1.0
CHECK_SPARE_SHARE_MAX = 2.0
CHECK_SPARE_REACH     = 30

# Power grid
PDN_RAIL_WIDTH   = 0.018
PDN_RAIL_PITCH   = 0.54
PDN_M5_WIDTH     = 0.12
PDN_M5_SPACING   = 0.072
PDN_M5_PITCH     = 5.4
PDN_M5_OFFSET    = 0.3
# Between the mesh and M5 the core straps add 1 to 2 mV of static drop, so
# M6 and M7 are kept narrow and sparse for the signal tracks. Over a macro,
# M6 carries the array's current to M7 and is wider.
PDN_M6_WIDTH     = 0.16
PDN_M6_SPACING   = 0.096
PDN_M6_PITCH     = 5.4
PDN_M6_OFFSET    = 0.513
PDN_M7_WIDTH     = 0.544
PDN_M7_SPACING   = 0.2
PDN_M7_PITCH     = 21.6
PDN_M7_OFFSET    = 2.0
PDN_MACRO_M5_PITCH = 2.7
PDN_MACRO_M6_WIDTH = 0.288
PDN_MACRO_M6_PITCH = 5.4
PDN_MACRO_M7_PITCH = 5.4
# The index memory is 6 um tall and draws 5 mA, six times the current
# density of a bank
PDN_SHORT_MACROS   = fakeram7_64x28
PDN_SHORT_M6_PITCH = 2.7
PDN_SHORT_M7_PITCH = 2.7
PDN_MACRO_HALO   = 0.54
# The M8 and M9 pairs carry only the supplies and repeat every M6 period.
# The mesh holds most of the static drop, so its share is as high as the
# 2 um maximum width allows. The floorplan lifts the index memory under an
# M8 pair by these values too.
PDN_MESH_WIDTH   = 1.9
PDN_MESH_SPACING = 0.8
PDN_MESH_PITCH   = 5.4
PDN_MESH_OFFSET  = 2.2
PDN_CUT_PITCH_M6_M7 = 0.078
PDN_CUT_PITCH_M7_M8 = 0.078
PDN_CUT_PITCH_M8_M9 = 0.114
# The kit gives M8 and M9 no resistance. They take M7's 0.401 ohm a square,
# as sign-off does, at their 0.04 um minimum width (kohm/um).
PDN_RC_M8        = 10.025e-3
PDN_RC_M9        = 10.025e-3

# Placement. The cells take about 37% of the free core at global placement
# and grow by about 30% through the trees and repair. At a target of 0.62 the
# placer packed them into three quarters of the core, and the routed block had
# 26,610 markers after the router's first iteration (run 006); at 0.46 they
# fill the core and end near 0.6 where they stand (run 007).
PLACE_DENSITY       = 0.46
PLACE_TIMING_DRIVEN = 1
PLACE_SLEW_MARGIN   = 20
PLACE_CAP_MARGIN    = 20

# Reports
REPORT_PATHS         = 10
REPORT_LATE_CAP_LOW  = 1.08
REPORT_LATE_CAP_HIGH = 1.05

# Corners for repair after the tree. Repair keeps the kit's list of cells
# not to use, but may take its delay cells for hold.
CORNERS            = SS FF
REPAIR_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7*
REPAIR_DELAY_CELLS = HB*xp67_ASAP7*

# Clock trees
CTS_BUFFER           = BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
CTS_WIRE_LAYER       = M5
# The clock gates from synthesis (ICGx1, RVT) are too weak for their gated
# trees. Leaf nets wider than the span (um) are split, and a gated branch
# more than the tolerance (ps) off its clock's mean is moved back.
CTS_GATE_CELL        = ICGx2_ASAP7_75t_L
CTS_LEAF_SPAN        = 25
CTS_GATE_TOLERANCE   = 15
CTS_GATE_ROUNDS      = 3
CTS_DELAY_CELL       = BUFx2_ASAP7_75t_L
CTS_SETUP_MARGIN     = 10
CTS_HOLD_MARGIN      = 8

# Routing. M1 carries the rails and every cell pin, so signals start on M2.
# M2 to M4 held most of the router's markers while M5 to M7 were 13%, 18% and
# 1.5% used (run 006), so global routing leaves more room low down.
ROUTE_SIGNAL_LAYERS = M2-M7
ROUTE_LAYER_ADJUSTMENTS = M2 0.6 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2
ROUTE_SETUP_MARGIN = 10
ROUTE_HOLD_MARGIN  = 8
ROUTE_SETUP_LIMIT  = -50
# The router's last iteration (64 is its own default)
ROUTE_END_ITERATION = 64
ROUTE_THREADS      = 12

# Repair on the routed wires. The slack extracted there agrees with
# sign-off's within 0.1 ps, so a small hold margin leaves a few ps at sign-off.
ROUTED_REPAIR_SETUP_MARGIN = 10
ROUTED_REPAIR_HOLD_MARGIN  = 4

# Final views. The placer fills each gap with fill of its neighbours' Vt, so
# both flavours in use need their fill cells (DPL-0050 otherwise).
FILL_CELLS      = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
GDS_ALLOW_EMPTY = fakeram.*
PICTURE_WIDTH   = 800

# Bumps over the block, for IR: a square grid from the block's origin,
# VDD and VSS alternating along rows and columns
BUMP_PITCH      = 50
BUMP_FIRST      = 25
BUMP_PAD        = 16
BUMP_POINT_STEP = 2
# Each feed point drives the one grid node nearest it, as sign-off feeds a
# bump, so its square is smaller than the 0.8 um node spacing on M9
BUMP_POINT_SIZE = 0.2
