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
