# Implementation flow by level and stage
#
#   make -f flow/flow.mk bank_partition-place BUILD=/path/to/build
#
# Each stage keeps its database in BUILD/LEVEL/results, and make restarts from the first stage
# whose inputs changed.

BUILD ?= build
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

include $(PROJECT_DIR)/tools/tools.mk

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*))
SLVT_SLOW_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
slow_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
fast_LIBS := $(filter-out %_250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_FF_nldm_2*.lib*)))
typical_LIBS := $(filter-out %_250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_2*.lib*)))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Levels
bank_partition_SOURCES := $(PROJECT_DIR)/rtl/lsu_pkg.sv \
                          $(PROJECT_DIR)/rtl/common/clock_gate.sv \
                          $(PROJECT_DIR)/rtl/common/bank_sram.sv \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
bank_partition_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib
bank_partition_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
bank_partition_FLOORPLAN_SCRIPTS := $(SCRIPTS)/cell_choice.tcl $(SCRIPTS)/partition_pins.tcl $(SCRIPTS)/partition_macros.tcl \
                                    $(SCRIPTS)/partition_grid.tcl $(SCRIPTS)/scan_swap.tcl
bank_partition_PLACE_SCRIPTS := $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/placement_timing.tcl
bank_partition_CTS_SCRIPTS := $(SCRIPTS)/clock_tree_prepare.tcl $(SCRIPTS)/clock_tree_timing.tcl $(SCRIPTS)/scan_reorder.tcl
bank_partition_ROUTE_SCRIPTS :=
bank_partition_FILL_SCRIPTS :=
bank_partition_FINAL_SCRIPTS :=
bank_partition_GDS :=

appledore_lsu_SOURCES := $(PROJECT_DIR)/rtl/lsu_pkg.sv \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
appledore_lsu_BLACKBOXES := bank_partition
appledore_lsu_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(BUILD_DIR)/bank_partition/views/bank_partition_slow.lib
appledore_lsu_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD_DIR)/bank_partition/views/bank_partition.lef
appledore_lsu_FLOORPLAN_SCRIPTS := $(SCRIPTS)/cell_choice.tcl $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/top_macros.tcl \
                                   $(SCRIPTS)/top_grid.tcl $(SCRIPTS)/scan_swap.tcl \
                                   $(BUILD_DIR)/bank_partition/views/bank_partition_fast.lib
appledore_lsu_PLACE_SCRIPTS := $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/placement_timing.tcl
appledore_lsu_CTS_SCRIPTS := $(SCRIPTS)/clock_tree_prepare.tcl $(SCRIPTS)/clock_tree_timing.tcl $(SCRIPTS)/scan_reorder.tcl
appledore_lsu_ROUTE_SCRIPTS :=
appledore_lsu_FILL_SCRIPTS := $(ROUTED_REPAIR_TCL)
appledore_lsu_FINAL_SCRIPTS := $(SCRIPTS)/top_final_rc.tcl
appledore_lsu_GDS := $(BUILD_DIR)/bank_partition/final/bank_partition.gds

# Stock flow on one level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD_DIR) \
       NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) WORK_HOME=$(BUILD_DIR)/$(1) \
       RESULTS_DIR=$(BUILD_DIR)/$(1)/results LOG_DIR=$(BUILD_DIR)/$(1)/logs \
       REPORTS_DIR=$(BUILD_DIR)/$(1)/reports OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects $(ROUTER_SETTINGS)

# $(call stage_report,LEVEL,STAGE,DATABASE,PARASITICS): timing, area and clock of one stage in
# reports/STAGE.rpt, from a session of its own with both corners loaded
stage_report = mkdir -p $(BUILD_DIR)/$(1)/reports && \
       REPORT_DB=$(3) REPORT_SDC=$(basename $(3)).sdc REPORT_PARASITICS=$(4) REPORT_STAGE=$(2) \
       SLOW_LIBS="$(slow_LIBS) $($(1)_MACRO_LIBS)" FAST_LIBS="$(fast_LIBS) $(subst _slow.lib,_fast.lib,$($(1)_MACRO_LIBS))" \
       PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) \
       $(OPENROAD_EXE) -exit -threads $(NUM_CORES) $(SCRIPTS)/report_stage.tcl > $(BUILD_DIR)/$(1)/reports/$(2).rpt 2>&1

define level_rules
$(1)_RESULTS := $(BUILD_DIR)/$(1)/results

$(1)_FINAL := $(BUILD_DIR)/$(1)/final

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-place-report $(1)-check
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views
$(1)-synth: $(BUILD_DIR)/$(1)/synth/$(1).v
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-place-report: $(BUILD_DIR)/$(1)/reports/placed.rpt
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_FINAL)/$(1).odb
$(1)-views: $(BUILD_DIR)/$(1)/views/$(1).lef \
            $(foreach corner,slow fast typical,$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib)

$(1)-check: $$($(1)_RESULTS)/3_place.odb $(BUILD_DIR)/$(1)/reports/placed.rpt
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $$($(1)_RESULTS)/3_place.def \
	  --config $(PROJECT_DIR)/flow/$(1)/config.mk $$(addprefix --lef ,$(IMAGE_LEFS) $$($(1)_MACRO_LEFS))

# Views for the level above, from the routed block: one session a corner, so that each timing
# view holds only its own corner's delays
$(BUILD_DIR)/$(1)/views/$(1)_%.lib: $$($(1)_FINAL)/$(1).odb $(PROJECT_DIR)/constraints/$(1).sdc $(SCRIPTS)/block_views.tcl
	mkdir -p $(BUILD_DIR)/$(1)/views
	VIEW_LIBS="$$($$*_LIBS) $$(subst _slow.lib,_$$*.lib,$$($(1)_MACRO_LIBS))" VIEW_DB=$$< \
	VIEW_SPEF=$$($(1)_FINAL)/$(1).spef VIEW_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	VIEW_DIR=$(BUILD_DIR)/$(1)/views VIEW_NAME=$(1) VIEW_CORNER=$$* \
	  $(OPENROAD_EXE) -exit $(SCRIPTS)/block_views.tcl > $(BUILD_DIR)/$(1)/logs/view_$$*.log 2>&1

$(BUILD_DIR)/$(1)/views/$(1).lef: $$($(1)_FINAL)/$(1).odb $(SCRIPTS)/block_views.tcl
	mkdir -p $(BUILD_DIR)/$(1)/views
	VIEW_DB=$$< VIEW_LEF=$$@ $(OPENROAD_EXE) -exit $(SCRIPTS)/block_views.tcl > $(BUILD_DIR)/$(1)/logs/view_lef.log 2>&1

$(BUILD_DIR)/$(1)/synth/$(1).v: $$($(1)_SOURCES) $$($(1)_MACRO_LIBS) $(PROJECT_DIR)/constraints/$(1).sdc \
                                 $(TOOLS_DIR)/synth.tcl
	$$(call synthesize,$(1),$$($(1)_SOURCES),$(SLOW_CELL_LIBS) $$($(1)_MACRO_LIBS),$(PROJECT_DIR)/constraints/$(1).sdc,$(BUILD_DIR)/$(1)/synth,$$($(1)_BLACKBOXES))

$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD_DIR)/$(1)/synth/$(1).v $(PROJECT_DIR)/flow/$(1)/config.mk \
                                  $$($(1)_FLOORPLAN_SCRIPTS) $(LAYER_PARASITICS_FILE)
	rm -f $$($(1)_RESULTS)/1_* $$($(1)_RESULTS)/2_*
	$$(call orfs,$(1)) do-yosys do-1_synth do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_SCRIPTS)
	$$(call orfs,$(1)) do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_SCRIPTS) $(SCRIPTS)/report_stage.tcl
	$$(call orfs,$(1)) do-cts
	$$(call stage_report,$(1),4_cts,$$@,placement)

# Global route is judged before the detailed route starts: overflow, and setup on its parasitics.
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_ROUTE_SCRIPTS)
	$$(call orfs,$(1)) do-5_1_grt
	$$(call stage_report,$(1),5_1_grt,$$@,global_routing)

# The fill step is a stage of its own, so that a repair of the routed database in its first hook
# starts again from the saved detailed route.
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1)) do-5_2_route

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_2_route.odb $$($(1)_FILL_SCRIPTS)
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call stage_report,$(1),5_route,$$@,extraction)

$$($(1)_FINAL)/$(1).odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_FINAL_SCRIPTS) $$($(1)_GDS)
	$$(call orfs,$(1)) do-finish do-gds
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(1).v
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_FINAL)/$(1).sdc
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_FINAL)/$(1).spef
	$$(call stage_report,$(1),6_final,$$($(1)_RESULTS)/6_final.odb,extraction)
	cp $$($(1)_RESULTS)/6_final.odb $$@

$(BUILD_DIR)/$(1)/reports/placed.rpt: $$($(1)_RESULTS)/3_place.odb $(SCRIPTS)/report_placed.tcl $(SCRIPTS)/layout_image.tcl
	RESULTS_DIR=$$($(1)_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT_LIBS="$(SLOW_CELL_LIBS) $(SLVT_SLOW_LIBS) $$($(1)_MACRO_LIBS)" \
	  $(OPENROAD_EXE) -exit -threads $(NUM_CORES) $(SCRIPTS)/report_placed.tcl > $$@.tmp 2>&1
	grep -H -o "Elapsed time: [0-9:.]*" $(BUILD_DIR)/$(1)/synth/synth.log $(BUILD_DIR)/$(1)/logs/[123]_*.log >> $$@.tmp || true
	mv $$@.tmp $$@
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$($(1)_RESULTS)/3_place.def IMAGE_FILE=$(BUILD_DIR)/$(1)/placed.png \
	IMAGE_LEFS="$(IMAGE_LEFS) $$($(1)_MACRO_LEFS)" openroad -no_init -exit $(SCRIPTS)/layout_image.tcl \
	  > $(BUILD_DIR)/$(1)/logs/image.log 2>&1
endef

$(eval $(call level_rules,bank_partition))
$(eval $(call level_rules,appledore_lsu))

# Bump points of the top on its M9 straps, as feed points for the drop analysis: a 16 um pad
# every 50 um for each rail
BUMPS := $(BUILD_DIR)/appledore_lsu/final/bump_points.toml
appledore_lsu-final: $(BUMPS)
$(BUMPS): $(appledore_lsu_FINAL)/appledore_lsu.odb $(SCRIPTS)/bump_points.tcl
	BUMP_DB=$< BUMP_FILE=$@ BUMP_PITCH=50 BUMP_SIZE=16 BUMP_STEP=2 \
	  $(OPENROAD_EXE) -exit $(SCRIPTS)/bump_points.tcl > $(BUILD_DIR)/appledore_lsu/logs/bump_points.log 2>&1

# Flat timing of the routed block, both levels, each mode and corner in a session of its own
# $(call flat_rules,TARGET,TOP_DB,FOLDER,PREREQUISITES): the routed top in TOP_DB, with its netlist
# and parasitics beside it, and the routed partition
define flat_rules
.PHONY: $(1)
$(1): $(foreach mode,func shift,$(foreach corner,slow fast,$(3)/$(mode)_$(corner).txt))
	python3 $(PROJECT_DIR)/scripts/check_flat_timing.py $$^

$(3)/%.txt: $(PROJECT_DIR)/constraints/appledore_lsu.sdc $(SCRIPTS)/flat_timing.tcl $(4)
	mkdir -p $(3)
	FLAT_MODE=$$(word 1,$$(subst _, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	FLAT_LIBS="$$($$(word 2,$$(subst _, ,$$*))_LIBS) $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_64x64.lib" \
	FLAT_TOP_NETLIST=$(basename $(2)).v FLAT_TOP_SPEF=$(basename $(2)).spef \
	FLAT_PARTITION_NETLIST=$(bank_partition_FINAL)/bank_partition.v \
	FLAT_PARTITION_SPEF=$(bank_partition_FINAL)/bank_partition.spef \
	FLAT_SDC=$(PROJECT_DIR)/constraints/appledore_lsu.sdc FLAT_REPORT=$$@.tmp \
	  $(OPENROAD_EXE) -exit -threads $(NUM_CORES) $(SCRIPTS)/flat_timing.tcl > $(3)/$$*.log 2>&1
	for suffix in setup hold latency skew; do mv $$@.tmp.$$$$suffix $$@.$$$$suffix; done
	mv $$@.tmp $$@
endef

FLAT_DIR := $(BUILD_DIR)/flat
$(eval $(call flat_rules,flat-timing,$(appledore_lsu_FINAL)/appledore_lsu.odb,$(FLAT_DIR),\
  $(appledore_lsu_FINAL)/appledore_lsu.odb $(bank_partition_FINAL)/bank_partition.odb))

# Functional ECOs on the routed top
include $(PROJECT_DIR)/flow/eco.mk
