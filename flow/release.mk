# Release 1.1 is the lane of release 1.0 and the ECO's top. Its sign-off is
# a whole run on each and every project check of the target on the ECO's
# top. Those checks are the ones of release 1.0, run by a second make with
# the top's folder, its sources and the checks' output folders moved to the
# ECO's, and with the ECO's layout files taken as made, since the stage
# rules of flow/top.mk would otherwise try to remake them there.
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/eco
ECO_CHECKS_DIR = $(ECO_DIR)/checks

.PHONY: eco-signoff eco-checks eco-tables signoff-1.0

# the views' stage reads the final database by the release flow's name
$(ECO_TOP)/11_final.odb: $(ECO_TOP)/8_final.odb
	ln -sfn 8_final.odb $@

ECO_MADE = $(addprefix $(ECO_TOP)/,final.v final.spef final.def dmt_dsp.gds 11_final.odb 8_final.odb logs/1_patch.log)

ECO_CHECK_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_MADE)) TOP_DIR=$(ECO_TOP) TOP_RTL="$(ECO_TOP_RTL)" \
  SWITCH_DIR=$(ECO_CHECKS_DIR)/switch XRESET_DIR=$(ECO_CHECKS_DIR)/xreset SWITCH_ROUTED_DIR=$(ECO_CHECKS_DIR)/switch_routed \
  VIEWS_DIR=$(ECO_CHECKS_DIR)/views SWITCH_SDF_DIR=$(ECO_CHECKS_DIR)/switch_sdf SCAN_DIR=$(ECO_CHECKS_DIR)/scan \
  POWER_DIR=$(ECO_CHECKS_DIR)/power TABLES_DIR=$(ECO_CHECKS_DIR)/tables SCAN_TOP_RECORD=$(ECO_TOP)/logs/1_patch.log \
  TIMING_REPORTS="$(BUILD_DIR)/signoff/lane $(ECO_SIGNOFF_OUT)" CELL_UNITS_SYNTH=$(ECO_DIR)/synth/dmt_dsp.v CELL_UNITS_RELEASE=$(ECO_START_NETLIST) CELL_UNITS_PATCH=$(ECO_DIR)/patch.tcl \
  POWER_BENCH_DIR=$(ECO_SRC)/tb

# one whole sign-off run of the ECO's top, after the lane's, whose report its
# levels check reads
eco-signoff: $(ECO_TOP)/final.def $(ECO_TOP)/dmt_dsp.gds $(ECO_DIR)/synth/dmt_dsp.v | lane-signoff
	@mkdir -p $(ECO_TOP)/logs
	nice $(SIGNOFF) run -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) signoff/dmt_dsp_eco.toml --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_TOP)/logs/signoff.log 2>&1; status=$$?; tail -n 40 $(ECO_TOP)/logs/signoff.log; exit $$status

# the project's checks of the target on the ECO's top
ECO_TOP_CHECKS = switch-sim switch-sim-fault switch-sim-routed-fault xreset-sim xreset-sim-fault scan-sim idle-power \
  idle-power-bad top-clocks top-clocks-bad top-flat-timing slvt-share-bad slvt-share views switch-sim-sdf \
  switch-sim-sdf-fault $(SIGNOFF_CHECKS)

# With the layout files taken as made, make would keep the checks' outputs
# of an older ECO layout. Their folders go whenever the layout's content
# changes.
ECO_CHECK_OUTPUTS = $(ECO_CHECKS_DIR)/switch $(ECO_CHECKS_DIR)/xreset $(ECO_CHECKS_DIR)/switch_routed \
  $(ECO_CHECKS_DIR)/views $(ECO_CHECKS_DIR)/switch_sdf $(ECO_CHECKS_DIR)/scan $(ECO_CHECKS_DIR)/power \
  $(ECO_CHECKS_DIR)/tables $(ECO_TOP)/clocks $(ECO_TOP)/flat $(ECO_TOP)/flat_timing $(ECO_TOP)/trace

$(ECO_CHECKS_DIR)/layout.sum: $(ECO_MADE) FORCE
	@mkdir -p $(ECO_CHECKS_DIR)
	@sha256sum $(ECO_MADE) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(ECO_CHECK_OUTPUTS); mv $@.new $@; \
	  echo "eco checks: the ECO layout changed, so its check outputs were cleared"; fi

eco-checks: $(ECO_MADE) $(ECO_CHECKS_DIR)/layout.sum
	$(ECO_CHECK_MAKE) $(ECO_TOP_CHECKS)

eco-tables: $(ECO_MADE) $(ECO_CHECKS_DIR)/layout.sum
	$(ECO_CHECK_MAKE) timing-tables timing-tables-bad top-cell-units

# every level from a clean checkout: release 1.0's lane and top, the ECO on
# that top, the whole sign-off of the lane and of the ECO's top, the ECO's
# equivalence, the model's frame check runs and the project's checks
signoff: lane-signoff eco-signoff eco-equivalence eco-equivalence-bad eco-cones-bad model-frames model-frames-bad eco-checks
	$(MAKE) --no-print-directory eco-tables
