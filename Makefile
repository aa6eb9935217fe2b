# Appledore-LSU build
#
#   make ci          the continuous-integration checks (README)
#   make bench       design rules and bench at both levels
#   make model       protocol models (outside CI)
#   make signoff     every level rebuilt and signed off, with the project's own checks (outside CI)
#   make handoff     the hand-off views of both levels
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

# The project's own checks: the design at 16 lanes a pass, outputs known after reset, scan shift
.PHONY: lanes16 reset-x scan-shift
lanes16:
	BUILD=$(BUILD) bash scripts/run_lanes16.sh

reset-x: $(BUILD_DIR)/bank_partition/synth/bank_partition.v $(BUILD_DIR)/appledore_lsu/synth/appledore_lsu.v
	BUILD=$(BUILD) bash scripts/reset_x_check.sh

scan-shift: $(BUILD_DIR)/bank_partition/final/bank_partition.odb $(BUILD_DIR)/appledore_lsu/final/appledore_lsu.odb
	BUILD=$(BUILD) bash scripts/scan_shift.sh

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
HANDOFF := $(BUILD_DIR)/handoff
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(level)-final $(level)-views)
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  for suffix in gds v spef sdc; do cp $(BUILD_DIR)/$$level/final/$$level.$$suffix $(HANDOFF)/; done; \
	  cp $(BUILD_DIR)/$$level/views/$$level.lef $(BUILD_DIR)/$$level/views/$${level}_*.lib $(HANDOFF)/; \
	done
	ls -l $(HANDOFF)

# Records of the routed levels, read from BUILD without rebuilding it
.PHONY: records
records:
	$(MAKE) -f flow/records.mk BUILD=$(BUILD) records

# Sign-off of every level from the sources, then the project's own checks
.PHONY: signoff
signoff:
	BUILD=$(BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh
