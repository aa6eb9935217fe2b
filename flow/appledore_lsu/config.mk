# Appledore-LSU top: the spine's own logic and SRAMs, with the four placed partitions

export DESIGN_NAME = appledore_lsu
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT_DIR)/build
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM = fakeregfile_64x64
PARTITION = $(BUILD)/bank_partition/views/bank_partition

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lsu_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/appledore_lsu.sdc
export SYNTH_NETLIST_FILES = $(BUILD)/appledore_lsu/synth/appledore_lsu.v

# Libraries and corners
# The partition comes in as its routed views, one timing view a corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib $(PARTITION)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib $(PARTITION)_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(PARTITION).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib $(PARTITION)_slow.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_SL

# Floorplan
# Across: two partitions of 110.16 um, each 4.32 um from the die edge and 10.8 um from the spine,
# and a spine of 150 um. The spine's south edge holds about 3,450 pins and about 4,000 signals
# cross its midline; at 60% of the M3, M5 and M7 tracks (64 a micron) these need 90 and 104 um,
# and the rest is left for its logic and SRAMs. Up: two partitions of 220.32 um with 4.32 um to
# the die edges and about 6.5 um between them. Both are whole numbers of sites and rows.
export DIE_AREA = 0 0 400.572 455.76
export CORE_AREA = 1.08 1.08 399.492 454.68
export PARTITION_EDGE = 4.32
export SPINE_CHANNEL = 10.8
export SPINE_WIDTH = 150.012
export SPINE_SRAM_OFFSET = 20.0
export SRAM_CHANNEL = 3.24
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/cell_choice.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = $(SPINE_CHANNEL) $(PARTITION_EDGE)
export MACRO_ROWS_HALO_X = $(SPINE_CHANNEL)
export MACRO_ROWS_HALO_Y = $(PARTITION_EDGE)
export PDN_TCL = $(FLOW_SCRIPTS)/top_grid.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/placement_timing.tcl

# Clock tree
# The tree runs from the clock pin at the south edge up the spine to the top's registers and to
# each partition's clock pin. The partitions' views carry their own tree's latency, so the tree
# builder delays the top's leaves to meet theirs. The register-file SRAMs come off the net
# before it and go onto register leaves after it, and the constraints are read again once it is
# built.
export SRAM_MASTERS = $(SRAM)
export SRAM_CLOCK_DELAY = 0
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CLOCK_SKEW_LIMIT = 30
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_timing.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)

# Timing repair after the tree and at global route
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# Repair aims 20% inside the 320 ps slew limit. Routed wires come out longer than its estimates,
# and the routed repair before fillers takes the few nets that end over the limit.
export SLEW_MARGIN = 20

# Routed repair
# A few long nets in the spine came out of detailed routing over the slew limit at the slow
# corner. The fill step first repairs the routed database (the hook that the tool settings name),
# keeping 10% inside each limit.
export PRE_FILLCELL_TCL = $(ROUTED_REPAIR_TCL)

# Finishing
# The partitions' GDS goes into the top's, and the register-file SRAMs have none.
export ADDITIONAL_GDS = $(BUILD)/bank_partition/final/bank_partition.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
