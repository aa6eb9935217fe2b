# Records of the routed levels: cells by class and unit, SLVT share, pictures
#
#   make -f flow/records.mk records BUILD=/path/to/build RECORDS=/path/to/records
#
# The tables go to RECORDS, the pictures to doc/images. records-repair sorts the repair and hold
# cells of both levels by what they serve. The build is only read. flow.mk is not
# included, so that nothing here can start the layout flow again, and the LEF lists below repeat
# its own.

BUILD ?= build
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(abspath $(BUILD))
RECORDS ?= $(BUILD_DIR)/records
RECORD_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow

include $(PROJECT_DIR)/tools/tools.mk

SCRIPTS := $(PROJECT_DIR)/flow/scripts
IMAGES := $(PROJECT_DIR)/doc/images
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef))
LEVELS := bank_partition appledore_lsu

bank_partition_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef
appledore_lsu_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_64x64.lef $(BUILD_DIR)/bank_partition/views/bank_partition.lef
appledore_lsu_PARTITIONS := bank_partition
appledore_lsu_UNITS := --units $(RECORDS)/appledore_lsu.units

.PHONY: records records-cells records-images records-unknown
records: records-cells records-images

records-cells: $(foreach level,$(LEVELS),$(RECORDS)/$(level)_cells.rst)

records-images: $(IMAGES)/bank_partition_routed.png $(IMAGES)/appledore_lsu_units.png \
                $(IMAGES)/appledore_lsu_congestion.png

# Cell lists of the synthesized netlist and of the routed database, then the tables
define record_rules
$(RECORDS)/$(1).synthesized: $(BUILD_DIR)/$(1)/synth/$(1).v $(SCRIPTS)/cell_records.tcl
	mkdir -p $(RECORDS)
	RECORD_LEFS="$$($(1)_LEFS)" RECORD_NETLIST=$$< RECORD_TOP=$(1) RECORD_FILE=$$@.tmp \
	  $(OPENROAD_EXE) -exit -threads $(RECORD_THREADS) $(SCRIPTS)/cell_records.tcl > $(RECORDS)/$(1)_synthesized.log 2>&1
	mv $$@.tmp $$@

$(RECORDS)/$(1).placed: $(BUILD_DIR)/$(1)/final/$(1).odb $(SCRIPTS)/cell_records.tcl
	mkdir -p $(RECORDS)
	RECORD_DB=$$< RECORD_FILE=$$@.tmp \
	  $(OPENROAD_EXE) -exit -threads $(RECORD_THREADS) $(SCRIPTS)/cell_records.tcl > $(RECORDS)/$(1)_placed.log 2>&1
	mv $$@.tmp $$@

$(RECORDS)/$(1)_cells.rst: $(RECORDS)/$(1).synthesized $(RECORDS)/$(1).placed $(PROJECT_DIR)/scripts/cell_records.py
	python3 $(PROJECT_DIR)/scripts/cell_records.py --level $(1) --synthesized $(RECORDS)/$(1).synthesized \
	  --placed $(RECORDS)/$(1).placed $$(addprefix --partition ,$$($(1)_PARTITIONS)) $$($(1)_UNITS) --output $$@
endef

$(foreach level,$(LEVELS),$(eval $(call record_rules,$(level))))

$(RECORDS)/appledore_lsu.units: $(RECORDS)/appledore_lsu_cells.rst

# Repair and hold cells by the nets that they serve (scripts/repair_analysis.py), and the worst hold
# path through each hold cell at each corner on the final parasitics, with its clock latencies
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
fast_LIBS := $(filter-out %_250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_FF_nldm_2*.lib*)))
bank_partition_slow_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib
bank_partition_fast_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib
appledore_lsu_slow_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(BUILD_DIR)/bank_partition/views/bank_partition_slow.lib
appledore_lsu_fast_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(BUILD_DIR)/bank_partition/views/bank_partition_fast.lib

.PHONY: records-repair
records-repair: $(foreach level,$(LEVELS),$(RECORDS)/$(level)_hold.txt)

define repair_rules
$(RECORDS)/$(1)_repair.txt $(RECORDS)/$(1)_repair.json $(RECORDS)/$(1)_hold_cells.txt &: \
    $(BUILD_DIR)/$(1)/final/$(1).def $(PROJECT_DIR)/scripts/repair_analysis.py
	mkdir -p $(RECORDS)
	python3 $(PROJECT_DIR)/scripts/repair_analysis.py --def $$< --lef $$(filter-out %tech_1x_201209.lef,$$($(1)_LEFS)) \
	  --json $(RECORDS)/$(1)_repair.json --hold-cells $(RECORDS)/$(1)_hold_cells.txt > $(RECORDS)/$(1)_repair.txt

$(RECORDS)/$(1)_hold_%.tsv: $(RECORDS)/$(1)_hold_cells.txt $(BUILD_DIR)/$(1)/final/$(1).odb $(SCRIPTS)/hold_analysis.tcl
	SIGNOFF_MODE=func ANALYSIS_LIBS="$$($$*_LIBS) $$($(1)_$$*_MACRO_LIBS)" ANALYSIS_DB=$(BUILD_DIR)/$(1)/final/$(1).odb \
	ANALYSIS_SDC=$(PROJECT_DIR)/constraints/$(1).sdc ANALYSIS_SPEF=$(BUILD_DIR)/$(1)/final/$(1).spef \
	ANALYSIS_PINS=$$< ANALYSIS_OUT=$$@.tmp \
	  $(OPENROAD_EXE) -exit -threads $(RECORD_THREADS) $(SCRIPTS)/hold_analysis.tcl > $(RECORDS)/$(1)_hold_$$*.log 2>&1
	mv $$@.tmp $$@

$(RECORDS)/$(1)_hold.txt: $(RECORDS)/$(1)_hold_fast.tsv $(RECORDS)/$(1)_hold_slow.tsv $(PROJECT_DIR)/scripts/hold_summary.py
	python3 $(PROJECT_DIR)/scripts/hold_summary.py fast=$(RECORDS)/$(1)_hold_fast.tsv slow=$(RECORDS)/$(1)_hold_slow.tsv > $$@
endef

$(foreach level,$(LEVELS),$(eval $(call repair_rules,$(level))))

# A placed cell of a name that no rule knows, or of a master that its class can't hold, must stop
# the tables with both named.
records-unknown: $(RECORDS)/bank_partition.synthesized $(RECORDS)/bank_partition.placed
	cp $(RECORDS)/bank_partition.placed $(RECORDS)/unknown.placed
	echo "cell spare_buffer_0 BUFx2_ASAP7_75t_R CORE" >> $(RECORDS)/unknown.placed
	echo "cell hold99999 AND2x2_ASAP7_75t_R CORE" >> $(RECORDS)/unknown.placed
	python3 $(PROJECT_DIR)/scripts/cell_records.py --level unknown --synthesized $(RECORDS)/bank_partition.synthesized \
	  --placed $(RECORDS)/unknown.placed --output $(RECORDS)/unknown_cells.rst 2> $(RECORDS)/unknown.log; \
	  test $$? -eq 1 && cat $(RECORDS)/unknown.log && grep -q "spare_buffer_0 .*no known prefix" $(RECORDS)/unknown.log && \
	  grep -q "hold99999: master AND2x2_ASAP7_75t_R" $(RECORDS)/unknown.log && grep -q "cells in no class: 2$$" $(RECORDS)/unknown.log

# Pictures
# openroad draws them from DEF, since it can't read the router's database. The gcell usage of
# the global route comes out of that database as text beside a DEF of the same step.
# scripts/png_palette.py brings each picture down to 256 colours, under 300 kB.
$(RECORDS)/appledore_lsu_5_1_grt.def $(RECORDS)/appledore_lsu_gcells.txt &: \
    $(BUILD_DIR)/appledore_lsu/results/5_1_grt.odb $(SCRIPTS)/gcell_usage.tcl
	mkdir -p $(RECORDS)
	USAGE_DB=$< USAGE_DEF=$(RECORDS)/appledore_lsu_5_1_grt.def USAGE_FILE=$(RECORDS)/appledore_lsu_gcells.txt \
	  $(OPENROAD_EXE) -exit -threads $(RECORD_THREADS) $(SCRIPTS)/gcell_usage.tcl > $(RECORDS)/gcell_usage.log 2>&1

# $(call picture,NAME,LEVEL,DEF,VIEW,WIDTH,SETTINGS): doc/images/NAME.png, with further settings of
# the view as variable assignments
picture = rm -f $(RECORDS)/$(1).png && \
	$(6) QT_QPA_PLATFORM=offscreen IMAGE_VIEW=$(4) IMAGE_LEFS="$($(2)_LEFS)" IMAGE_DEF=$(3) IMAGE_WIDTH=$(5) \
	IMAGE_FILE=$(RECORDS)/$(1).png openroad -no_init -threads $(RECORD_THREADS) -exit $(SCRIPTS)/record_image.tcl \
	  > $(RECORDS)/$(1)_image.log 2>&1 && \
	python3 $(PROJECT_DIR)/scripts/png_palette.py $(RECORDS)/$(1).png $(IMAGES)/$(1).png --limit 300000 \
	  --comment "Generated by flow/scripts/record_image.tcl and scripts/png_palette.py (make -f flow/records.mk records-images)"

IMAGE_DEPENDS := $(SCRIPTS)/record_image.tcl $(PROJECT_DIR)/scripts/png_palette.py | $(RECORDS)

$(RECORDS):
	mkdir -p $@

$(IMAGES)/bank_partition_routed.png: $(BUILD_DIR)/bank_partition/final/bank_partition.def $(IMAGE_DEPENDS)
	$(call picture,bank_partition_routed,bank_partition,$<,routed,500)

# Eight highlight groups, each a legend text and its units: the address matrix, the input queue,
# the rest of the issue stage, the four other units, and the top's cells that feed a partition
UNIT_GROUPS := {u_issue.u_matrix u_issue.u_matrix} {u_issue.u_queue u_issue.u_queue} \
               {{u_issue, rest} u_issue u_issue.*} {u_request_queue u_request_queue} \
               {u_response_buffer u_response_buffer} {u_pending_table u_pending_table} \
               {u_writeback_merge u_writeback_merge} {{partition inputs} u_partition_*}

$(IMAGES)/appledore_lsu_units.png: $(BUILD_DIR)/appledore_lsu/final/appledore_lsu.def $(RECORDS)/appledore_lsu.units \
                                   $(IMAGE_DEPENDS)
	$(call picture,appledore_lsu_units,appledore_lsu,$<,units,800,\
	  IMAGE_UNITS=$(RECORDS)/appledore_lsu.units IMAGE_GROUPS="$(UNIT_GROUPS)")

$(IMAGES)/appledore_lsu_congestion.png: $(RECORDS)/appledore_lsu_5_1_grt.def $(RECORDS)/appledore_lsu_gcells.txt \
                                        $(IMAGE_DEPENDS)
	$(call picture,appledore_lsu_congestion,appledore_lsu,$<,congestion,700,IMAGE_GCELLS=$(RECORDS)/appledore_lsu_gcells.txt)
