# Functional ECO on the routed top
#
#   make -f flow/flow.mk -f flow/eco_layout.mk eco-layout ECO_PATCH=patch.json BUILD=/path/to/build
#
# The patch is laid into a copy of the routed top (ECO_BASE, by default the flow's final
# database) in BUILD/ECO_NAME. The flow's own final stages then write its database, DEF,
# netlist, parasitics and GDS there, and eco-layout-check compares the result with the base.

ECO_PATCH ?=
ECO_NAME ?= appledore_lsu_eco
ECO_BASE ?= $(appledore_lsu_FINAL)/appledore_lsu.odb
ECO_BASE_SDC ?= $(basename $(ECO_BASE)).sdc
ECO_BASE_DEF ?= $(basename $(ECO_BASE)).def
ECO_CELL_BUDGET ?= 200
ECO_FILLERS := FILLER* DECAP*

ECO_DIR := $(BUILD_DIR)/$(ECO_NAME)
ECO_RESULTS := $(ECO_DIR)/results
ECO_FINAL := $(ECO_DIR)/final
$(ECO_NAME)_MACRO_LIBS := $(appledore_lsu_MACRO_LIBS)

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/appledore_lsu/config.mk FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD_DIR) \
       NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) WORK_HOME=$(ECO_DIR) RESULTS_DIR=$(ECO_RESULTS) \
       LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports OBJECTS_DIR=$(ECO_DIR)/objects $(ROUTER_SETTINGS)

.PHONY: eco-layout eco-layout-check eco-layout-check-mutant
eco-layout: eco-layout-check

# Patch, placement, routing and fill of the changed nets, in the routed database before the
# final stages
$(ECO_RESULTS)/5_route.odb: $(ECO_BASE) $(ECO_PATCH) $(SCRIPTS)/eco_layout.tcl
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH names no patch file"; exit 1; }
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports
	date +%s > $(ECO_DIR)/logs/eco_start
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc
	$(eco_orfs) run RUN_SCRIPT=$(SCRIPTS)/eco_layout.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_BASE=$(abspath $(ECO_BASE)) \
	  ECO_BASE_SDC=$(abspath $(ECO_BASE_SDC)) ECO_CELL_BUDGET=$(ECO_CELL_BUDGET)

$(ECO_FINAL)/$(ECO_NAME).odb: $(ECO_RESULTS)/5_route.odb
	$(eco_orfs) do-finish do-gds
	mkdir -p $(ECO_FINAL)
	for suffix in def v sdc gds spef; do cp $(ECO_RESULTS)/6_final.$$suffix $(ECO_FINAL)/$(ECO_NAME).$$suffix; done
	$(call stage_report,$(ECO_NAME),6_final,$(ECO_RESULTS)/6_final.odb,extraction)
	cp $(ECO_RESULTS)/6_final.odb $@
	echo "total time: $$(( $$(date +%s) - $$(cat $(ECO_DIR)/logs/eco_start) )) s" >> $(ECO_DIR)/reports/eco.rpt

# Cells against the base, the patch and the budget, scan chains, router violations and slack
ECO_CHAINS := $(ECO_DIR)/reports/scan_chains.rpt
eco_check = python3 $(PROJECT_DIR)/scripts/check_eco.py --base $(ECO_BASE_DEF) --def $(1) --chains $(2) \
            --reports $(3) --patch $(ECO_PATCH) --budget $(ECO_CELL_BUDGET) \
            $(foreach pattern,$(ECO_FILLERS),--filler '$(pattern)')

# The chain trace writes its faults into its report, where the check reads them.
eco-layout-check: $(ECO_FINAL)/$(ECO_NAME).odb
	python3 $(PROJECT_DIR)/tests/scan_chains.py --top appledore_lsu --blocks 4 --include $(ECO_DIR)/scan_chains.svh \
	  $(ECO_FINAL)/$(ECO_NAME).v $(bank_partition_FINAL)/bank_partition.v > $(ECO_CHAINS) 2>&1; \
	$(call eco_check,$(ECO_FINAL)/$(ECO_NAME).def,$(ECO_CHAINS),$(ECO_DIR)/reports)

# The same check on three bad copies of the result: one cell that the patch leaves alone moved by
# a site, one chain two flops short, one router marker. Passes only if the check fails on each.
eco-layout-check-mutant: eco-layout-check
	python3 $(PROJECT_DIR)/tests/def_moved_cell.py $(ECO_FINAL)/$(ECO_NAME).def $(ECO_DIR)/moved_cell.def
	$(call eco_check,$(ECO_DIR)/moved_cell.def,$(ECO_CHAINS),$(ECO_DIR)/reports); test $$? -eq 1
	awk '/^chain 0:/ { $$3 -= 2 } { print }' $(ECO_CHAINS) > $(ECO_DIR)/short_chain.rpt
	$(call eco_check,$(ECO_FINAL)/$(ECO_NAME).def,$(ECO_DIR)/short_chain.rpt,$(ECO_DIR)/reports); test $$? -eq 1
	rm -rf $(ECO_DIR)/marked_reports && cp -r $(ECO_DIR)/reports $(ECO_DIR)/marked_reports
	echo "violation type: Short" >> $(ECO_DIR)/marked_reports/eco_drc.rpt
	$(call eco_check,$(ECO_FINAL)/$(ECO_NAME).def,$(ECO_CHAINS),$(ECO_DIR)/marked_reports); test $$? -eq 1
