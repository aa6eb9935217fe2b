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
# LVT comes first, so flops, clock buffers, ties and taps are LVT. SLVT is loaded for repair only.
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

# Floorplan
# The first synthesis gave 5,222 um2 of standard cells with 5,224 flops, and the scan swap adds
# 0.073 um2 a flop, so 5,603 um2, beside 16 SRAMs of 351 um2. At 55% that needs a core of
# 20,400 um2. The die is twice as tall as wide, a whole number of sites and rows, with 1.08 um
# margins, and its core height of 203 um holds a column of four SRAMs (168 um).
export DIE_AREA = 0 0 102.6 205.2
export CORE_AREA = 1.08 1.08 101.52 204.12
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
# Port delays follow the tree, so the constraints are read again once it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_timing.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
