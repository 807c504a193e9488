BUILD_DIR ?= build
SYNTH_DIR ?= $(BUILD_DIR)/synth
LANE_DIR ?= $(BUILD_DIR)/lane
TOP_DIR ?= $(BUILD_DIR)/top
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export PLATFORM_DIR THREADS

.PHONY: FORCE synth-lane synth-top early-lane early-top model-check function-check ci signoff slvt-share slvt-share-bad
.DEFAULT_GOAL := lane-place
FORCE:

# A stage's sum is rewritten only when the content of its inputs or its
# settings change, and the stage depends on the sum, so new dates alone redo
# nothing. $(1) holds the settings that count.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_RTL := rtl/common/dmt_pkg.sv $(filter-out rtl/common/dmt_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
LANE_SDC := constraints/dmt_lane.sdc
TOP_SDC := constraints/dmt_dsp.sdc

include tools/tools.mk

# synthesis

$(SYNTH_DIR)/dmt_lane.sum: $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(LANE_RTL) unit names)

$(SYNTH_DIR)/dmt_lane.v: $(SYNTH_DIR)/dmt_lane.sum
	$(call synthesize,dmt_lane,$(LANE_RTL),none,$(LANE_SDC),1)

$(SYNTH_DIR)/dmt_dsp.sum: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(TOP_RTL))

$(SYNTH_DIR)/dmt_dsp.v: $(SYNTH_DIR)/dmt_dsp.sum
	$(call synthesize,dmt_dsp,$(TOP_RTL),dmt_lane,$(TOP_SDC),0)

synth-lane: $(SYNTH_DIR)/dmt_lane.v
synth-top: $(SYNTH_DIR)/dmt_dsp.v

include flow/lane.mk
-include flow/top.mk
-include flow/flat.mk
-include flow/views.mk
-include tests/sim.mk
-include tests/scan.mk
-include tests/power.mk
include model/frames.mk

# constraints and taps before routing

early-lane: $(LANE_DIR)/5_place.def
	signoff run signoff/dmt_lane.toml --early $<

early-top: $(SYNTH_DIR)/dmt_dsp.v
	signoff run signoff/dmt_dsp.toml --early $<

# reference model self-check, and the bounds of the lane's numerics, which
# must fail with the old transmit scale or the old equalizer step
model-check:
	python3 model/check_model.py
	python3 model/bounds.py --jobs $(THREADS)
	@mkdir -p $(BUILD_DIR)
	@for fault in scaling step; do \
	  python3 model/bounds.py --plant $$fault --jobs $(THREADS) > $(BUILD_DIR)/model_bounds_$$fault.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { tail -n 5 $(BUILD_DIR)/model_bounds_$$fault.log; echo "the bounds ended with $$status with the $$fault fault, not 1"; exit 1; }; \
	  echo "numeric bounds with the $$fault fault: fail, as expected"; \
	done

# whole sign-off runs of a level, one at a time, at 6 jobs for the top's memory
SIGNOFF_RUN_JOBS ?= 6

# function checks of the sign-off command: bench, coverage and mutants
SIGNOFF_JOBS ?= 8
function-check:
	signoff run signoff/dmt_dsp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/function

# landing checks; other includes add theirs to CI_CHECKS
ci: model-check function-check lane-equivalence early-lane early-top $(CI_CHECKS)

# The release run: every level from a clean checkout to GDS, the sign-off
# command on each, the reference model's frame check runs, and the project's
# own checks of the targets that the command does not measure; the includes
# add theirs to SIGNOFF_CHECKS.
signoff: lane-signoff top-signoff model-frames model-frames-bad switch-sim switch-sim-fault switch-sim-routed-fault xreset-sim xreset-sim-fault scan-sim \
  idle-power idle-power-bad top-clocks top-clocks-bad top-flat-timing slvt-share-bad slvt-share \
  views switch-sim-sdf switch-sim-sdf-fault $(SIGNOFF_CHECKS)
	$(MAKE) --no-print-directory timing-tables timing-tables-bad top-cell-units

# SLVT share over every level's final netlist, the lane counted eight times
slvt-share: $(LANE_DIR)/dmt_lane.v $(TOP_DIR)/final.v
	python3 flow/slvt_share.py --top $(TOP_DIR)/final.v --block $(LANE_DIR)/dmt_lane.v:8

# the count must fail a netlist whose cells are two thirds SLVT
slvt-share-bad:
	@python3 flow/slvt_share.py --top tests/cases/slvt_bad/netlist.v; status=$$?; \
	  test $$status -eq 1 || { echo "the SLVT count ended with $$status on its bad input, not 1"; exit 1; }; \
	  echo "SLVT share on its bad input: fails, as expected"
