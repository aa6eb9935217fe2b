# Tool commands and the synthesis step
#
# Synthesis is gatesyn, place and route laypnr (it takes OpenROAD's commands and the stock flow's
# scripts), simulation poppy and equivalence eqcheck.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTHESIS := gatesyn
SIMULATOR := poppy
EQUIVALENCE := eqcheck
export OPENROAD_EXE := $(shell command -v laypnr)

# Wire estimates and repair settings of every layout step
export LAYER_PARASITICS_FILE := $(TOOLS_DIR)/layout_setup.tcl

# Flow settings in the router's own options
# Its tree builder spends skew on timing unless -max_skew bounds it. Each level's config names
# the tree's cells (CTS_BUF_LIST) and the bound (CLOCK_SKEW_LIMIT, in ps), which the stock flow
# expands when it reads the arguments.
ROUTER_SETTINGS := 'CTS_ARGS=-sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew $$(CLOCK_SKEW_LIMIT)'

# Repair of the routed top before fillers, with the router's own routed-timing repair
# (tools/routed_repair.tcl); the top's flow settings name it as the fill step's first hook.
export ROUTED_REPAIR_TCL := $(TOOLS_DIR)/routed_repair.tcl
export ROUTED_REPAIR_SLEW_MARGIN := 10
export ROUTED_REPAIR_HOLD_MARGIN := 8

# Synthesis
# Scan flops come only from the scan swap, and DFFHQx4 has no scan twin. The make file hands over
# RVT and LVT libraries alone, which leaves SLVT to layout repair.
SYNTH_THREADS ?= 8
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# $(call synthesize,TOP,SOURCES,LIBRARIES,SDC,OUT,BLACKBOXES): the netlist OUT/TOP.v with its reports.
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_LIBS="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_BLACKBOXES="$(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(5) \
	/usr/bin/time -f "Elapsed time: %e s, peak memory %M kB" $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1
endef

# Equivalence of each level's routed netlist to its RTL
# Scan mode is held off and the scan outputs come off both sides. The hardened blocks' scan inputs
# are tied low on both sides, because stitching puts our own chain in front of them. The budget is
# in seconds.
EQUIVALENCE_LEVELS := bank_partition appledore_lsu
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1800

# $(call equivalence_of,TOP,SOURCES,LIBRARIES,BLACKBOXES,NETLIST,STAGES,FOLDER): proves NETLIST
# equal to the RTL in SOURCES in FOLDER, with the stages of the synthesis of those sources as hints.
define equivalence_of
	mkdir -p $(7)
	EQUIVALENCE_TOP=$(1) EQUIVALENCE_SOURCES="$(2)" \
	EQUIVALENCE_LIBS="$(3)" EQUIVALENCE_BLACKBOXES="$(4)" \
	EQUIVALENCE_SDC=$(PROJECT_DIR)/constraints/$(1).sdc EQUIVALENCE_NETLIST=$(5) \
	EQUIVALENCE_STAGES=$(6) \
	EQUIVALENCE_SCAN_OUTPUTS=scan_out EQUIVALENCE_BOX_SCAN_INPUTS=scan_in EQUIVALENCE_CONSTANTS=scan_en=0 \
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) EQUIVALENCE_DIR=$(7) \
	  bash $(TOOLS_DIR)/equivalence.sh
endef

# $(call equivalence,LEVEL,NETLIST,FOLDER): proves NETLIST equal to the RTL of LEVEL in FOLDER.
equivalence = $(call equivalence_of,$(1),$($(1)_SOURCES),$(slow_LIBS) $($(1)_MACRO_LIBS),$($(1)_BLACKBOXES),$(2),$(BUILD_DIR)/$(1)/synth/stages,$(3))

define equivalence_rules
.PHONY: $(1)-equivalence
$(1)-equivalence: $(BUILD_DIR)/$(1)/final/$(1).v
	$$(call equivalence,$(1),$$<,$(BUILD_DIR)/$(1)/equivalence)
endef

$(foreach level,$(EQUIVALENCE_LEVELS),$(eval $(call equivalence_rules,$(level))))

# The same check on the partition's netlist with one AND gate made an OR: passes only if the check
# finds the difference (exit 1).
.PHONY: equivalence-mutant
equivalence-mutant: $(BUILD_DIR)/bank_partition/final/bank_partition.v
	mkdir -p $(BUILD_DIR)/bank_partition/equivalence_mutant
	python3 $(PROJECT_DIR)/tests/netlist_mutant.py $< $(BUILD_DIR)/bank_partition/equivalence_mutant/bank_partition.v
	$(call equivalence,bank_partition,$(BUILD_DIR)/bank_partition/equivalence_mutant/bank_partition.v,$(BUILD_DIR)/bank_partition/equivalence_mutant) \
	  ; test $$? -eq 1
