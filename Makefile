# Appledore-LSU build
#
#   make ci          the continuous-integration checks (README)
#   make bench       design rules and bench at both levels
#   make model       protocol models (outside CI)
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
early: $(BUILD)/bank_partition/results/3_place.def $(BUILD)/appledore_lsu/results/3_place.def
	signoff run signoff/bank_partition.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bank_partition/results/3_place.def --out $(BUILD)/signoff/bank_partition-early
	signoff run signoff/appledore_lsu.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/appledore_lsu/results/3_place.def --out $(BUILD)/signoff/appledore_lsu-early

# The project's own checks: the design at 16 lanes a pass, outputs known after reset, scan shift
.PHONY: lanes16 reset-x scan-shift
lanes16:
	BUILD=$(BUILD) bash scripts/run_lanes16.sh

reset-x: $(BUILD)/bank_partition/synth/bank_partition.v $(BUILD)/appledore_lsu/synth/appledore_lsu.v
	BUILD=$(BUILD) bash scripts/reset_x_check.sh

scan-shift: $(BUILD)/bank_partition/results/3_place.odb $(BUILD)/appledore_lsu/results/3_place.odb
	BUILD=$(BUILD) bash scripts/scan_shift.sh
