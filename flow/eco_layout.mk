# Functional ECO on the routed top: layout step
#
#   make -f flow/flow.mk eco-layout ECO_PATCH=tests/cases/eco_scan_flop.json BUILD=/path/to/build
#
# A patch file of the logic step is laid into a copy of a routed top database in BUILD/LAYOUT.
# The flow's own final stages then write its database, DEF, netlist, parasitics and GDS there,
# and the check compares the result with the database it started from.

ECO_CELL_BUDGET ?= 200
ECO_SWAP_MARGIN ?= 5
ECO_FILLERS := FILLER* DECAP*

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/appledore_lsu/config.mk FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD_DIR) \
       NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) WORK_HOME=$(BUILD_DIR)/$(1) \
       RESULTS_DIR=$(BUILD_DIR)/$(1)/results LOG_DIR=$(BUILD_DIR)/$(1)/logs \
       REPORTS_DIR=$(BUILD_DIR)/$(1)/reports OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects $(ROUTER_SETTINGS)

# $(call eco_check,BASE_DEF,DEF,CHAINS,REPORTS,PATCH)
eco_check = python3 $(PROJECT_DIR)/scripts/check_eco.py --base $(1) --def $(2) --chains $(3) \
            --reports $(4) --patch $(5) --budget $(ECO_CELL_BUDGET) \
            $(foreach pattern,$(ECO_FILLERS),--filler '$(pattern)')

# $(call eco_layout_rules,LAYOUT,PATCH,BASE_DB,PREFIX): the patch laid onto BASE_DB (with its .sdc
# and .def beside it) in BUILD/LAYOUT, with repair cells and nets named after PREFIX
define eco_layout_rules
$(1)_MACRO_LIBS := $(appledore_lsu_MACRO_LIBS)
$(1)_FINAL := $(BUILD_DIR)/$(1)/final

.PHONY: eco-layout-$(1) eco-layout-$(1)-mutant

# Patch, placement, routing and fill of the changed nets, in the routed database before the
# final stages
$(BUILD_DIR)/$(1)/results/5_route.odb: $(2) $(SCRIPTS)/eco_layout.tcl $(call eco_base_prerequisites,$(3))
	rm -f $$@
	mkdir -p $(BUILD_DIR)/$(1)/results $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	date +%s > $(BUILD_DIR)/$(1)/logs/eco_start
	cp $(basename $(3)).sdc $(BUILD_DIR)/$(1)/results/5_route.sdc
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/eco_layout.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_PATCH=$(abspath $(2)) ECO_BASE=$(3) ECO_BASE_SDC=$(basename $(3)).sdc \
	  ECO_CELL_BUDGET=$(ECO_CELL_BUDGET) ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) ECO_PREFIX=$(4)

$(BUILD_DIR)/$(1)/final/$(1).odb: $(BUILD_DIR)/$(1)/results/5_route.odb
	$$(call eco_orfs,$(1)) do-finish do-gds
	mkdir -p $(BUILD_DIR)/$(1)/final
	for suffix in def v sdc gds spef; do cp $(BUILD_DIR)/$(1)/results/6_final.$$$$suffix $(BUILD_DIR)/$(1)/final/$(1).$$$$suffix; done
	$$(call stage_report,$(1),6_final,$(BUILD_DIR)/$(1)/results/6_final.odb,extraction)
	cp $(BUILD_DIR)/$(1)/results/6_final.odb $$@
	echo "total time: $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD_DIR)/$(1)/logs/eco_start) )) s" >> $(BUILD_DIR)/$(1)/reports/eco.rpt

# Cells against the start and the patch, scan chains, router violations and slack. The chain
# trace writes its faults into its report, where the check reads them.
$(BUILD_DIR)/$(1)/reports/eco_check.rpt: $(BUILD_DIR)/$(1)/final/$(1).odb $(PROJECT_DIR)/scripts/check_eco.py
	python3 $(PROJECT_DIR)/tests/scan_chains.py --top appledore_lsu --blocks 4 --include $(BUILD_DIR)/$(1)/scan_chains.svh \
	  $(BUILD_DIR)/$(1)/final/$(1).v $(bank_partition_FINAL)/bank_partition.v > $(BUILD_DIR)/$(1)/reports/scan_chains.rpt 2>&1; \
	$$(call eco_check,$(basename $(3)).def,$(BUILD_DIR)/$(1)/final/$(1).def,$(BUILD_DIR)/$(1)/reports/scan_chains.rpt,$(BUILD_DIR)/$(1)/reports,$(2)) \
	  > $$@.tmp; status=$$$$?; cat $$@.tmp; \
	if [ $$$$status -eq 0 ]; then mv $$@.tmp $$@; else mv $$@.tmp $$@.failed; exit 1; fi

eco-layout-$(1): $(BUILD_DIR)/$(1)/reports/eco_check.rpt

# The same check on three bad copies of the result: one cell that the patch leaves alone moved by
# a site, one chain two flops short, one router marker. Passes only if the check fails on each.
eco-layout-$(1)-mutant: $(BUILD_DIR)/$(1)/reports/eco_check.rpt
	python3 $(PROJECT_DIR)/tests/def_moved_cell.py $(BUILD_DIR)/$(1)/final/$(1).def $(BUILD_DIR)/$(1)/moved_cell.def
	$$(call eco_check,$(basename $(3)).def,$(BUILD_DIR)/$(1)/moved_cell.def,$(BUILD_DIR)/$(1)/reports/scan_chains.rpt,$(BUILD_DIR)/$(1)/reports,$(2)); test $$$$? -eq 1
	awk '/^chain 0:/ { $$$$3 -= 2 } { print }' $(BUILD_DIR)/$(1)/reports/scan_chains.rpt > $(BUILD_DIR)/$(1)/short_chain.rpt
	$$(call eco_check,$(basename $(3)).def,$(BUILD_DIR)/$(1)/final/$(1).def,$(BUILD_DIR)/$(1)/short_chain.rpt,$(BUILD_DIR)/$(1)/reports,$(2)); test $$$$? -eq 1
	rm -rf $(BUILD_DIR)/$(1)/marked_reports && cp -r $(BUILD_DIR)/$(1)/reports $(BUILD_DIR)/$(1)/marked_reports
	echo "violation type: Short" >> $(BUILD_DIR)/$(1)/marked_reports/eco_drc.rpt
	$$(call eco_check,$(basename $(3)).def,$(BUILD_DIR)/$(1)/final/$(1).def,$(BUILD_DIR)/$(1)/reports/scan_chains.rpt,$(BUILD_DIR)/$(1)/marked_reports,$(2)); test $$$$? -eq 1
	rm -rf $(BUILD_DIR)/$(1)/moved_cell.def $(BUILD_DIR)/$(1)/short_chain.rpt $(BUILD_DIR)/$(1)/marked_reports
endef

# A trial patch on the routed top
ECO_PATCH ?=
ECO_TRIAL ?= appledore_lsu_trial
ECO_TRIAL_BASE ?= $(appledore_lsu_FINAL)/appledore_lsu.odb
.PHONY: eco-layout eco-layout-mutant
ifneq ($(ECO_PATCH),)
$(eval $(call eco_layout_rules,$(ECO_TRIAL),$(abspath $(ECO_PATCH)),$(ECO_TRIAL_BASE),eco_trial_))
eco-layout: eco-layout-$(ECO_TRIAL)
eco-layout-mutant: eco-layout-$(ECO_TRIAL)-mutant
else
eco-layout eco-layout-mutant:
	@echo "ECO_PATCH names no patch file"; exit 1
endif
