# Functional ECOs on the routed top
#
#   make eco BUILD=build
#
# The ECOs of ECO_NAMES follow each other. Each takes the RTL patches up to its own on a copy of
# the sources, and its patch is computed against the layout of the one before (the base top for
# the first) and laid into the folder of the same place in ECO_LAYOUTS. The last layout is the
# ECO revision.

ECO_NAMES ?= writeback_credits load_sector
ECO_LAYOUTS ?= appledore_lsu_eco1 appledore_lsu_eco
ECO_PATCH_DIR ?= $(PROJECT_DIR)/eco
ECO_WORK := $(BUILD_DIR)/eco
ECO_LIMIT ?= 200
ECO_VECTORS ?= 4096
ECO_SYNTH_THREADS ?= 4
ECO_REVISION := $(lastword $(ECO_LAYOUTS))

ECO_MACRO_LIBS := $(appledore_lsu_MACRO_LIBS)
ECO_LIBS := $(slow_LIBS) $(ECO_MACRO_LIBS)

# New logic keeps to the top's own list of barred cells.
ECO_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' $(PROJECT_DIR)/flow/appledore_lsu/config.mk)

# Sources of an ECO: the design, its bench, model and documents, with design.json
# The copy is made again when a patch, the design, bench or model, or a file that a patch changes
# is newer, and not for an edit elsewhere in the documents.
ECO_COPIED := rtl model tb doc macros designs design.json
ECO_TRACKED := $(addprefix $(PROJECT_DIR)/,$(shell cd $(PROJECT_DIR) && find rtl model tb macros designs -type f) design.json)
eco_patched_files = $(addprefix $(PROJECT_DIR)/,$(sort $(shell sed -n 's|^diff --git a/\([^ ]*\) .*|\1|p' $(1))))

# Base
# The chain reads the routed base as it stands. A file of the base is a prerequisite only while it
# is missing, so that no ECO target remakes the base from sources that are newer than its build.
ECO_BASE_DB := $(appledore_lsu_FINAL)/appledore_lsu.odb
ECO_BASE_FILES := $(foreach suffix,odb def sdc v spef,$(appledore_lsu_FINAL)/appledore_lsu.$(suffix)) \
                  $(foreach suffix,odb v spef gds,$(bank_partition_FINAL)/bank_partition.$(suffix)) \
                  $(BUILD_DIR)/bank_partition/views/bank_partition.lef \
                  $(foreach corner,slow fast typical,$(BUILD_DIR)/bank_partition/views/bank_partition_$(corner).lib)
eco_base_prerequisites = $(filter-out $(ECO_BASE_FILES),$(1)) | $(filter-out $(wildcard $(1)),$(filter $(ECO_BASE_FILES),$(1)))

include $(PROJECT_DIR)/flow/eco_layout.mk

# Place of an ECO in the chain
# $(call eco_upto,NAME,NAMES): the names of NAMES up to and including NAME
eco_upto = $(if $(2),$(firstword $(2)) $(if $(filter $(1),$(firstword $(2))),,$(call eco_upto,$(1),$(wordlist 2,$(words $(2)),$(2)))))
eco_position = $(words $(call eco_upto,$(1),$(ECO_NAMES)))
eco_layout_of = $(word $(call eco_position,$(1)),$(ECO_LAYOUTS))
eco_start_of = $(word $(call eco_position,$(1)),$(ECO_BASE_DB) $(foreach layout,$(ECO_LAYOUTS),$(BUILD_DIR)/$(layout)/final/$(layout).odb))
eco_patches_of = $(foreach name,$(call eco_upto,$(1),$(ECO_NAMES)),$(ECO_PATCH_DIR)/$(name).patch)

# $(call eco_rules,NAME,PATCHES,START,LAYOUT)
define eco_rules
$(1)_ECO_SOURCES := $(patsubst $(PROJECT_DIR)/%,$(ECO_WORK)/$(1)/src/%,$(appledore_lsu_SOURCES))

.PHONY: eco-$(1) eco-$(1)-sources eco-$(1)-synth eco-$(1)-patch eco-$(1)-proof eco-$(1)-wrong
.PHONY: eco-$(1)-layout eco-$(1)-layout-proof eco-$(1)-mutants
eco-$(1)-sources: $(ECO_WORK)/$(1)/src/patched
eco-$(1)-synth: $(ECO_WORK)/$(1)/synth/appledore_lsu.v
eco-$(1)-patch: $(ECO_WORK)/$(1)/patch.json
eco-$(1)-proof: $(ECO_WORK)/$(1)/proof/passed
eco-$(1)-layout: eco-layout-$(4)
eco-$(1)-layout-proof: $(BUILD_DIR)/$(4)/equivalence/passed
eco-$(1): eco-$(1)-proof eco-$(1)-layout eco-$(1)-layout-proof $(ECO_WORK)/$(1)/frozen.toml

# Patched sources, with a design.json of their own for sign-off
$(ECO_WORK)/$(1)/src/patched: $(2) $(sort $(ECO_TRACKED) $(call eco_patched_files,$(2))) $(PROJECT_DIR)/scripts/eco_design.py
	rm -rf $(ECO_WORK)/$(1)/src
	mkdir -p $(ECO_WORK)/$(1)/src
	cd $(PROJECT_DIR) && cp -r $(ECO_COPIED) $(ECO_WORK)/$(1)/src/
	for patch in $(2); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_WORK)/$(1)/src -i $$$$patch || exit 1; \
	done
	python3 $(PROJECT_DIR)/scripts/eco_design.py --root $(PROJECT_DIR) --sources $(ECO_WORK)/$(1)/src
	printf '%s\n' $(2) > $$@

# Synthesis of the patched sources, with the stages that the proofs read
$(ECO_WORK)/$(1)/synth/appledore_lsu.v: SYNTH_THREADS := $(ECO_SYNTH_THREADS)
$(ECO_WORK)/$(1)/synth/appledore_lsu.v: $(ECO_WORK)/$(1)/src/patched $(PROJECT_DIR)/constraints/appledore_lsu.sdc \
                                         $(TOOLS_DIR)/synth.tcl $(call eco_base_prerequisites,$(ECO_MACRO_LIBS))
	$$(call synthesize,appledore_lsu,$$($(1)_ECO_SOURCES),$(SLOW_CELL_LIBS) $(ECO_MACRO_LIBS),$(PROJECT_DIR)/constraints/appledore_lsu.sdc,$(ECO_WORK)/$(1)/synth,$(appledore_lsu_BLACKBOXES))

# Netlist of the start, as the layout script will find it in the database
$(ECO_WORK)/$(1)/start.v: $(SCRIPTS)/eco_netlist.tcl $(call eco_base_prerequisites,$(3))
	mkdir -p $(ECO_WORK)/$(1)
	NETLIST_DB=$(3) NETLIST_FILE=$$@.tmp $(OPENROAD_EXE) -exit -no_init $(SCRIPTS)/eco_netlist.tcl \
	  > $(ECO_WORK)/$(1)/start_netlist.log 2>&1
	mv $$@.tmp $$@

# Patch, the start netlist with the patch applied, and the same with one point left as it was
$(ECO_WORK)/$(1)/patch.json: $(ECO_WORK)/$(1)/start.v $(ECO_WORK)/$(1)/synth/appledore_lsu.v $(PROJECT_DIR)/scripts/eco_patch.py
	python3 $(PROJECT_DIR)/scripts/eco_patch.py --top appledore_lsu \
	  --base $(ECO_WORK)/$(1)/start.v --revised $(ECO_WORK)/$(1)/synth/appledore_lsu.v \
	  --liberty $(ECO_LIBS) --constant scan_en=0 --ignore-output scan_out --ignore-box-pin bank_partition/scan_in \
	  $(foreach pattern,$(ECO_DONT_USE),--dont-use '$(pattern)') --limit $(ECO_LIMIT) \
	  --vectors $(ECO_VECTORS) --prefix eco_$(1)_ \
	  --patch $$@.tmp --netlist $(ECO_WORK)/$(1)/patched.v --wrong-netlist $(ECO_WORK)/$(1)/wrong.v \
	  --report $(ECO_WORK)/$(1)/patch.rpt
	mv $$@.tmp $$@

# The frozen check's exceptions for the layout of this ECO, read from its patch and those before
# it, which its sign-off configuration includes
$(ECO_WORK)/$(1)/frozen.toml: $(foreach name,$(call eco_upto,$(1),$(ECO_NAMES)),$(ECO_WORK)/$(name)/patch.json) $(PROJECT_DIR)/scripts/eco_frozen.py
	python3 $(PROJECT_DIR)/scripts/eco_frozen.py $$(foreach patch,$(foreach name,$(call eco_upto,$(1),$(ECO_NAMES)),$(ECO_WORK)/$(name)/patch.json),--patch $$(patch)) --out $$@.tmp
	mv $$@.tmp $$@

# Proof of the patched netlist against the patched sources
$(ECO_WORK)/$(1)/proof/passed: $(ECO_WORK)/$(1)/patch.json
	$$(call equivalence_of,appledore_lsu,$$($(1)_ECO_SOURCES),$(ECO_LIBS),$(appledore_lsu_BLACKBOXES),$(ECO_WORK)/$(1)/patched.v,$(ECO_WORK)/$(1)/synth/stages,$(ECO_WORK)/$(1)/proof)
	touch $$@

# The same proof on the netlist with one point left as it was: passes only if the check finds the
# difference (exit 1)
eco-$(1)-wrong: $(ECO_WORK)/$(1)/patch.json
	$$(call equivalence_of,appledore_lsu,$$($(1)_ECO_SOURCES),$(ECO_LIBS),$(appledore_lsu_BLACKBOXES),$(ECO_WORK)/$(1)/wrong.v,$(ECO_WORK)/$(1)/synth/stages,$(ECO_WORK)/$(1)/wrong_proof) \
	  ; test $$$$? -eq 1

eco-$(1)-mutants: eco-$(1)-wrong eco-layout-$(4)-mutant

# Proof of the layout's own netlist against the patched sources
$(BUILD_DIR)/$(4)/equivalence/passed: $(BUILD_DIR)/$(4)/final/$(4).odb $(ECO_WORK)/$(1)/synth/appledore_lsu.v
	$$(call equivalence_of,appledore_lsu,$$($(1)_ECO_SOURCES),$(ECO_LIBS),$(appledore_lsu_BLACKBOXES),$(BUILD_DIR)/$(4)/final/$(4).v,$(ECO_WORK)/$(1)/synth/stages,$(BUILD_DIR)/$(4)/equivalence)
	touch $$@
endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name),$(call eco_patches_of,$(name)),$(call eco_start_of,$(name)),$(call eco_layout_of,$(name)))))
$(foreach name,$(ECO_NAMES),$(eval $(call eco_layout_rules,$(call eco_layout_of,$(name)),$(ECO_WORK)/$(name)/patch.json,$(call eco_start_of,$(name)),eco_$(name)_)))

# The whole chain, and its checks on bad inputs
.PHONY: eco eco-mutants
eco: $(foreach name,$(ECO_NAMES),eco-$(name))
eco-mutants: $(foreach name,$(ECO_NAMES),eco-$(name)-mutants)

# The project's own checks on the ECO revision: flat timing, scan shift and equivalence
.PHONY: $(ECO_REVISION)-scan-shift $(ECO_REVISION)-equivalence
$(eval $(call flat_rules,$(ECO_REVISION)-flat-timing,$(BUILD_DIR)/$(ECO_REVISION)/final/$(ECO_REVISION).odb,\
  $(BUILD_DIR)/$(ECO_REVISION)/flat,$(BUILD_DIR)/$(ECO_REVISION)/final/$(ECO_REVISION).odb \
  $(call eco_base_prerequisites,$(bank_partition_FINAL)/bank_partition.odb)))

$(ECO_REVISION)-scan-shift: $(BUILD_DIR)/$(ECO_REVISION)/final/$(ECO_REVISION).odb \
                            $(call eco_base_prerequisites,$(bank_partition_FINAL)/bank_partition.odb)
	BUILD=$(BUILD_DIR) SCAN_TOP_LEVEL=$(ECO_REVISION) bash $(PROJECT_DIR)/scripts/scan_shift.sh

$(ECO_REVISION)-equivalence: $(BUILD_DIR)/$(ECO_REVISION)/equivalence/passed
