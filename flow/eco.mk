# Functional ECOs on the routed top
#
#   make -f flow/flow.mk -f flow/eco.mk eco-load_sector-proof BUILD=/path/to/build
#
# Each ECO takes the patches in ECO_PATCH_DIR up to its own, in the order of ECO_NAMES, on a copy
# of the sources in the build folder, and its patch is computed against the routed top of
# ECO_BASE (a build folder, by default BUILD itself).

ECO_NAMES ?= writeback_credits load_sector
ECO_PATCH_DIR ?= $(PROJECT_DIR)/eco
ECO_BASE ?= $(BUILD_DIR)
ECO_DIR := $(BUILD_DIR)/eco
ECO_LIMIT ?= 200
ECO_VECTORS ?= 4096
ECO_SYNTH_THREADS ?= 4

ECO_DB := $(abspath $(ECO_BASE))/appledore_lsu/final/appledore_lsu.odb
ECO_MACRO_LIBS := $(patsubst $(BUILD_DIR)/%,$(abspath $(ECO_BASE))/%,$(appledore_lsu_MACRO_LIBS))
ECO_LIBS := $(slow_LIBS) $(ECO_MACRO_LIBS)

# New logic keeps to the top's own list of barred cells.
ECO_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' $(PROJECT_DIR)/flow/appledore_lsu/config.mk)

# Base netlist, as the layout script will find it in the database
ECO_BASE_NETLIST := $(ECO_DIR)/base/appledore_lsu.v

$(ECO_BASE_NETLIST): $(ECO_DB) $(SCRIPTS)/eco_netlist.tcl
	mkdir -p $(ECO_DIR)/base
	NETLIST_DB=$< NETLIST_FILE=$@.tmp $(OPENROAD_EXE) -exit -no_init $(SCRIPTS)/eco_netlist.tcl \
	  > $(ECO_DIR)/base/netlist.log 2>&1
	mv $@.tmp $@

# $(call eco_rules,NAME,PATCHES)
define eco_rules
$(1)_ECO_DIR := $(ECO_DIR)/$(1)
$(1)_ECO_SOURCES := $(patsubst $(PROJECT_DIR)/%,$(ECO_DIR)/$(1)/%,$(appledore_lsu_SOURCES))

.PHONY: eco-$(1)-sources eco-$(1)-synth eco-$(1)-patch eco-$(1)-proof eco-$(1)-wrong
eco-$(1)-sources: $(ECO_DIR)/$(1)/rtl/patched
eco-$(1)-synth: $(ECO_DIR)/$(1)/synth/appledore_lsu.v
eco-$(1)-patch: $(ECO_DIR)/$(1)/patch.json

# Patched sources
$(ECO_DIR)/$(1)/rtl/patched: $(2) $(appledore_lsu_SOURCES)
	rm -rf $(ECO_DIR)/$(1)/rtl
	mkdir -p $(ECO_DIR)/$(1)
	cp -r $(PROJECT_DIR)/rtl $(ECO_DIR)/$(1)/rtl
	for patch in $(2); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_DIR)/$(1) -i $$$$patch || exit 1; \
	done
	printf '%s\n' $(2) > $$@

# Synthesis of the patched sources, with the stages that the proof reads
$(ECO_DIR)/$(1)/synth/appledore_lsu.v: SYNTH_THREADS := $(ECO_SYNTH_THREADS)
$(ECO_DIR)/$(1)/synth/appledore_lsu.v: $(ECO_DIR)/$(1)/rtl/patched $(ECO_MACRO_LIBS) \
                                        $(PROJECT_DIR)/constraints/appledore_lsu.sdc $(TOOLS_DIR)/synth.tcl
	$$(call synthesize,appledore_lsu,$$($(1)_ECO_SOURCES),$(SLOW_CELL_LIBS) $(ECO_MACRO_LIBS),$(PROJECT_DIR)/constraints/appledore_lsu.sdc,$(ECO_DIR)/$(1)/synth,$(appledore_lsu_BLACKBOXES))

# Patch, the base netlist with the patch applied, and the same with one point left as it was
$(ECO_DIR)/$(1)/patch.json: $(ECO_BASE_NETLIST) $(ECO_DIR)/$(1)/synth/appledore_lsu.v $(PROJECT_DIR)/scripts/eco_patch.py
	python3 $(PROJECT_DIR)/scripts/eco_patch.py --top appledore_lsu \
	  --base $(ECO_BASE_NETLIST) --revised $(ECO_DIR)/$(1)/synth/appledore_lsu.v \
	  --liberty $(ECO_LIBS) --constant scan_en=0 --ignore-output scan_out --ignore-box-pin bank_partition/scan_in \
	  $(foreach pattern,$(ECO_DONT_USE),--dont-use '$(pattern)') --limit $(ECO_LIMIT) \
	  --vectors $(ECO_VECTORS) --prefix eco_$(1)_ \
	  --patch $$@.tmp --netlist $(ECO_DIR)/$(1)/patched.v --wrong-netlist $(ECO_DIR)/$(1)/wrong.v \
	  --report $(ECO_DIR)/$(1)/patch.rpt
	mv $$@.tmp $$@

# Proof of the patched netlist against the patched sources
eco-$(1)-proof: $(ECO_DIR)/$(1)/patch.json
	$$(call equivalence_of,appledore_lsu,$$($(1)_ECO_SOURCES),$(ECO_LIBS),$(appledore_lsu_BLACKBOXES),$(ECO_DIR)/$(1)/patched.v,$(ECO_DIR)/$(1)/synth/stages,$(ECO_DIR)/$(1)/proof)

# The same proof on the netlist with one point left as it was: passes only if the check finds the
# difference (exit 1)
eco-$(1)-wrong: $(ECO_DIR)/$(1)/patch.json
	$$(call equivalence_of,appledore_lsu,$$($(1)_ECO_SOURCES),$(ECO_LIBS),$(appledore_lsu_BLACKBOXES),$(ECO_DIR)/$(1)/wrong.v,$(ECO_DIR)/$(1)/synth/stages,$(ECO_DIR)/$(1)/wrong_proof) \
	  ; test $$$$? -eq 1
endef

# $(call eco_upto,NAME,NAMES): the names of NAMES up to and including NAME
eco_upto = $(if $(2),$(firstword $(2)) $(if $(filter $(1),$(firstword $(2))),,$(call eco_upto,$(1),$(wordlist 2,$(words $(2)),$(2)))))

$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name),$(foreach patch,$(call eco_upto,$(name),$(ECO_NAMES)),$(ECO_PATCH_DIR)/$(patch).patch))))
