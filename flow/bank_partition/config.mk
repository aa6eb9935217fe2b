# Bank partition, hardened once and placed four times in the top

export DESIGN_NAME = bank_partition
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT_DIR)/build
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM = fakeram7_256x32

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lsu_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/clock_gate.sv \
                       $(PROJECT_DIR)/rtl/common/bank_sram.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/bank_partition.sdc
export SYNTH_NETLIST_FILES = $(BUILD)/bank_partition/synth/bank_partition.v

# Libraries and corners
# LVT comes first, so flops, ties and taps are LVT. SLVT is loaded for repair and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib

# DFFHQx4 has no scan twin, and the scan swap expects every register to be a DFFHQN. SLVT cells,
# at most 28% of the cells, come only from the last swaps of timing repair. The platform assigns
# this list after reading us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_SL

# Timing repair
# Setup is repaired 25 ps past the clock at every stage, since global routes and extracted wires
# read 20 to 50 ps worse than the estimates from placement. Hold is repaired at the fast corner
# with 10 ps in hand, because hold inside a block reads a few ps worse in flat timing than
# alone. The SRAM inputs need about 50 ps of hold of their own.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10

# Floorplan
# The first synthesis gave 5,222 um2 of standard cells with 5,224 flops, beside 16 SRAMs of
# 351 um2. Timing repair, the clock tree and hold repair bring the cells and SRAMs to about
# 12,900 um2 once routed, and at 55% that needs a core of 23,400 um2. The die is twice as tall
# as wide, a whole number of sites and rows, with 1.08 um margins. A die sized from the
# synthesized cells alone (102.6 x 205.2 um) came to 62% and its global route overflowed.
export DIE_AREA = 0 0 110.16 220.32
export CORE_AREA = 1.08 1.08 109.08 219.24
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/cell_choice.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/partition_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export SRAM_CHANNEL = 3.24
export MACRO_ROWS_HALO_X = $(SRAM_CHANNEL)
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = $(SRAM_CHANNEL) 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/partition_grid.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/placement_timing.tcl
export SCAN_CHAINS = 8

# Clock tree
# The plan gives the tree 260 ps from the clock pin to the leaves at SS, and the registers on
# each port 30 ps about their mean. The port delays follow the tree, so the constraints are read
# again once it is built, and the SRAMs come off the net before it and go onto register leaves
# after it. Their clocks aim 15 ps after the registers' mean: the write data into the SRAMs sets
# the clock, while the paths out of them kept over 50 ps and their hold 20 ps.
export SRAM_MASTERS = $(SRAM)
export SRAM_CLOCK_DELAY = 15
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CLOCK_SKEW_LIMIT = 25
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_timing.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
