export PLATFORM    = asap7
export DESIGN_NAME = kangaroo_csi

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list plus DFFHQx4 and DFFLQx4, which have no scan twin, so
# that every register maps to DFFHQN for the swap to SDFH. It is an override
# because the platform assigns the list after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

export SDC_FILE = $(PROJECT_DIR)/constraints/kangaroo_csi_flow.sdc

# FLOORPLAN
# The core holds the standard cells of the synthesis at its 780 ps target
# (14,674 um2), their growth in the scan swap (19,744 flops at 0.0729 um2),
# the floorplan's port buffers and ties, and the 6,340 um2 of SRAM at 0.53
# utilization: about 42,600 um2. The die is exactly four times as wide as it
# is tall and 39 pitches of the 10.72 um M8/M9 mesh wide. The core top lies
# on row 380, since a memory flush with it then has its M4 pins on the M4
# tracks (a row index of 4 modulo 8), which leaves 1.92 um above the memories
# for the report wires. The core is a whole number of sites wide.
export DIE_AREA  = 0 0 418.08 104.52
export CORE_AREA = 1.08 0.54 416.988 102.6

export M9_PITCH        = 10.72
export SRAM_CHANNEL    = 12.0
export REPORT_GAP      = 20.0
export CHANNEL_MOUTH   = 5.4
export CHAIN_COLUMN    = 4.32
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rc.tcl

# ROUTING LAYERS
# Signals stay on M1 to M7. M1 carries only the cells' own pins, so the
# router starts at M2, and M8 and M9 are left to the power mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export SCAN_CHAINS           = 8
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# Sixteen taps on a binary trunk from the south-centre pin: a root buffer,
# three branch levels and the taps (cells in that order). The root and the
# first two branch levels run 0.16 um wide. The trunk's 31 buffers are SLVT,
# which takes about 30 ps off every register's insertion.
export CLOCK_TAPS          = 16
export CLOCK_TRUNK_CELLS   = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                             BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CLOCK_WIDE_LEVELS   = 3

# Each tap drives the heads of its column's groups of flops: a buffer for
# the free flops, a copy of the clock gate for each gated unit. A group of
# over 200 flops is split, since larger ones got a third leaf level. The
# tree builder adds only the leaves below the heads.
export CLOCK_HEAD_BUFFER    = BUFx4_ASAP7_75t_L
export CLOCK_HEAD_GATE      = ICGx2_ASAP7_75t_L
export CLOCK_GROUP_MINIMUM  = 8
export CLOCK_GROUP_MAXIMUM  = 200
export CLOCK_LEAF_BUFFERS   = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_trunk.tcl

# Balance after the tree (times in ps): delay buffers ahead of early heads,
# stronger heads for late ones, and stronger leaf drivers where a memory's
# clock pin joins a leaf.
export CLOCK_MEMORY_LEAF_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_HEAD_BUFFERS       = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_HEAD_GATES         = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CLOCK_DELAY_BUFFER       = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_PERCENTILE = 80
export CLOCK_BALANCE_TOLERANCE  = 8
export CLOCK_CHAIN_TOLERANCE    = 5
export CLOCK_BALANCE_ROUNDS     = 8

# The port budgets follow the built tree, so the post-tree hook reads the
# constraints again before it repairs setup and hold. The hold margin covers
# the gap between the flow's estimate and extraction at the fast corner.
export POST_CTS_TCL           = $(FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(PROJECT_DIR)/constraints/kangaroo_csi_flow.sdc
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
