# Appledore-LSU build
#
#   make ci          the continuous-integration checks (README)
#   make bench       design rules and bench at both levels
#   make model       protocol models (outside CI)
#   make signoff     every level rebuilt and signed off, with the project's own checks (outside CI)
#   make layouts     both levels of both revisions, routed, with their views
#   make handoff     the hand-off of both revisions (after make signoff)
#   make release     the release bars at each level of each revision (after make signoff, with
#                    its record committed)
#   make records     cells by class and unit, and pictures, of both routed levels (flow/records.mk)
#   make eco         the functional ECOs on the routed top, up to the ECO revision (flow/eco.mk)
#   make LEVEL-STAGE flow stages, see flow/flow.mk

BUILD ?= build
SIGNOFF_JOBS ?= 8
LEVELS := bank_partition appledore_lsu

include flow/flow.mk

.PHONY: ci bench model check-floorplan early

ci:
	BUILD=$(BUILD) bash scripts/ci.sh

# Function checks of the sign-off command, both levels
bench:
	signoff run signoff/bank_partition.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bank_partition-function
	signoff run signoff/appledore_lsu.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/appledore_lsu-function

# Protocol models
model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/protocol/run.sh $(BUILD)/model

# Floorplan and scan targets of both placed levels
check-floorplan: bank_partition-check appledore_lsu-check

# Constraints and taps before routing
early: $(BUILD_DIR)/bank_partition/results/3_place.def $(BUILD_DIR)/appledore_lsu/results/3_place.def
	signoff run signoff/bank_partition.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bank_partition/results/3_place.def --out $(BUILD)/signoff/bank_partition-early
	signoff run signoff/appledore_lsu.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/appledore_lsu/results/3_place.def --out $(BUILD)/signoff/appledore_lsu-early

# The project's own checks: the design at 16 lanes a pass, the bench of both ECO revisions with a
# mutant of each ECO's rule, outputs known after reset, scan shift
.PHONY: lanes16 eco-bench reset-x scan-shift
lanes16:
	BUILD=$(BUILD) bash scripts/run_lanes16.sh

eco-bench:
	BUILD=$(BUILD) bash scripts/run_eco_bench.sh

reset-x: $(BUILD_DIR)/bank_partition/synth/bank_partition.v $(BUILD_DIR)/appledore_lsu/synth/appledore_lsu.v
	BUILD=$(BUILD) bash scripts/reset_x_check.sh

scan-shift: $(BUILD_DIR)/bank_partition/final/bank_partition.odb $(BUILD_DIR)/appledore_lsu/final/appledore_lsu.odb
	BUILD=$(BUILD) bash scripts/scan_shift.sh

# Hand-off of each revision: routed databases, GDS, LEF, Liberty for each corner, netlist, SPEF,
# SDC for each mode and the sign-off reports of both levels, with a manifest. The ECO revision
# shares the base's partition.
HANDOFF := $(BUILD_DIR)/handoff
MODES := func shift
base_LEVELS := bank_partition appledore_lsu
eco_LEVELS := bank_partition appledore_lsu_eco
appledore_lsu_eco_FINAL := $(BUILD_DIR)/appledore_lsu_eco/final
appledore_lsu_eco_SDC := $(PROJECT_DIR)/constraints/appledore_lsu.sdc
appledore_lsu_SDC := $(PROJECT_DIR)/constraints/appledore_lsu.sdc
bank_partition_SDC := $(PROJECT_DIR)/constraints/bank_partition.sdc
appledore_lsu_eco_MACRO_LIBS := $(appledore_lsu_MACRO_LIBS)

# Layouts of both revisions, with the views that hand-off and the level above read
.PHONY: layouts
layouts: $(foreach level,$(LEVELS),$(level)-final $(level)-views) eco appledore_lsu_eco-views

.PHONY: appledore_lsu_eco-views
appledore_lsu_eco-views: $(BUILD_DIR)/appledore_lsu_eco/views/appledore_lsu_eco.lef \
                         $(foreach corner,slow fast typical,$(BUILD_DIR)/appledore_lsu_eco/views/appledore_lsu_eco_$(corner).lib)

$(BUILD_DIR)/appledore_lsu_eco/views/appledore_lsu_eco_%.lib: $(appledore_lsu_eco_FINAL)/appledore_lsu_eco.odb $(appledore_lsu_SDC) $(SCRIPTS)/block_views.tcl
	mkdir -p $(@D) $(BUILD_DIR)/appledore_lsu_eco/logs
	VIEW_LIBS="$($*_LIBS) $(subst _slow.lib,_$*.lib,$(appledore_lsu_MACRO_LIBS))" VIEW_DB=$< \
	VIEW_SPEF=$(appledore_lsu_eco_FINAL)/appledore_lsu_eco.spef VIEW_SDC=$(appledore_lsu_SDC) \
	VIEW_DIR=$(@D) VIEW_NAME=appledore_lsu_eco VIEW_CORNER=$* \
	  $(OPENROAD_EXE) -exit $(SCRIPTS)/block_views.tcl > $(BUILD_DIR)/appledore_lsu_eco/logs/view_$*.log 2>&1

$(BUILD_DIR)/appledore_lsu_eco/views/appledore_lsu_eco.lef: $(appledore_lsu_eco_FINAL)/appledore_lsu_eco.odb $(SCRIPTS)/block_views.tcl
	mkdir -p $(@D) $(BUILD_DIR)/appledore_lsu_eco/logs
	VIEW_DB=$< VIEW_LEF=$@ $(OPENROAD_EXE) -exit $(SCRIPTS)/block_views.tcl > $(BUILD_DIR)/appledore_lsu_eco/logs/view_lef.log 2>&1

# Constraints of each mode, from each routed level
define mode_rules
$(BUILD_DIR)/$(1)/final/$(1)_$(2).sdc: $$($(1)_FINAL)/$(1).odb $$($(1)_SDC) $(SCRIPTS)/mode_constraints.tcl
	MODE_LIBS="$(slow_LIBS) $$($(1)_MACRO_LIBS)" MODE_DB=$$< MODE_SPEF=$$($(1)_FINAL)/$(1).spef \
	MODE_SDC=$$($(1)_SDC) MODE_NAME=$(2) MODE_FILE=$$@ \
	  $(OPENROAD_EXE) -exit $(SCRIPTS)/mode_constraints.tcl > $(BUILD_DIR)/$(1)/logs/mode_$(2).log 2>&1
endef
$(foreach level,bank_partition appledore_lsu appledore_lsu_eco,$(foreach mode,$(MODES),$(eval $(call mode_rules,$(level),$(mode)))))

# The sign-off reports must exist: hand-off comes after sign-off.
.PHONY: handoff
handoff: layouts $(foreach level,bank_partition appledore_lsu appledore_lsu_eco,$(foreach mode,$(MODES),$(BUILD_DIR)/$(level)/final/$(level)_$(mode).sdc))
	rm -rf $(HANDOFF)
	for revision in base eco; do \
	  levels="$(base_LEVELS)"; [ $$revision = eco ] && levels="$(eco_LEVELS)"; \
	  for level in $$levels; do \
	    out=$(HANDOFF)/$$revision/$$level; mkdir -p $$out; \
	    for suffix in odb def gds v spef; do cp $(BUILD_DIR)/$$level/final/$$level.$$suffix $$out/ || exit 1; done; \
	    for mode in $(MODES); do cp $(BUILD_DIR)/$$level/final/$${level}_$$mode.sdc $$out/ || exit 1; done; \
	    cp $(BUILD_DIR)/$$level/views/$$level.lef $(BUILD_DIR)/$$level/views/$${level}_slow.lib \
	       $(BUILD_DIR)/$$level/views/$${level}_fast.lib $(BUILD_DIR)/$$level/views/$${level}_typical.lib $$out/ || exit 1; \
	    report=$(BUILD_DIR)/signoff/$$level/report.json; \
	    [ -f $$report ] || { echo "handoff: no sign-off report $$report"; exit 1; }; \
	    cp $$report $$out/signoff_report.json; \
	  done; \
	done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	cat $(HANDOFF)/MANIFEST

# Records of the routed levels, read from BUILD without rebuilding it
.PHONY: records
records:
	$(MAKE) -f flow/records.mk BUILD=$(BUILD) records

# Sign-off of every level from the sources, then the project's own checks
.PHONY: signoff
signoff:
	BUILD=$(BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh

# The release bars at each level of each revision, on the build that make signoff left
.PHONY: release
release:
	BUILD=$(BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/release.sh
