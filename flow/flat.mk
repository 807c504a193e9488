# Setup and hold of the whole hierarchy flat, every lane as its routed
# netlist with its parasitics, in every mode and corner. The verdict is on the
# paths between registers, every lane crossing among them. Port paths are the
# top's budgets, which sign-off judges on the top's own registers, and are
# listed for information only. A run that fails still leaves its report, so
# that the summary covers all nine.
FLAT_DIR = $(TOP_DIR)/flat_timing
FLAT_MODES := full reduced shift
FLAT_CORNERS := SS TT FF
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
FLAT_LANE_NETLIST = $(TOP_DIR)/flat/dmt_lane.v
FLAT_ENV = FLAT_TOP_NETLIST=$(abspath $(TOP_DIR)/final.v) FLAT_TOP_SPEF=$(abspath $(TOP_DIR)/final.spef) \
  FLAT_LANE_SPEF=$(abspath $(TOP_LANE_SPEF)) FLAT_SDC=$(abspath $(TOP_SDC))

.PHONY: top-flat-timing top-flat-timing-bad
SIGNOFF_CHECKS += top-flat-timing-bad
.IGNORE: $(FLAT_REPORTS)

$(FLAT_DIR)/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(FLAT_LANE_NETLIST) $(TOP_LANE_SPEF) $(TOP_SDC) \
  flow/flat_timing.tcl
	@rm -f $@
	$(call run_layout,$(FLAT_ENV) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LANE_NETLIST=$(abspath $(FLAT_LANE_NETLIST)) FLAT_REPORT=$(abspath $(FLAT_DIR)/$*),flow/flat_timing.tcl,$(FLAT_DIR)/$*.log)

top-flat-timing: $(FLAT_REPORTS)
	@printf "%-8s %-6s %-9s %8s %6s %10s %8s %6s %10s  %s\n" mode corner paths setup ends tns hold ends tns verdict
	@status=0; for report in $^; do \
	  verdict=$$(tail -n 1 $$report 2>/dev/null); \
	  case "$$verdict" in "FLAT PASS") ;; "FLAT FAIL") status=1 ;; *) verdict="no verdict"; status=1 ;; esac; \
	  sed -n 2,3p $$report 2>/dev/null | sed "1s/$$/  $$verdict/; 2s/$$/  for information/"; \
	  test -s $$report || echo "$$(basename $$report .txt)  no report, see its log"; \
	done; exit $$status

# The check must fail a lane netlist without dmt_lane, the placed lane, which
# has no clock tree and is timed with the routed lane's parasitics, one lane
# read without its parasitics, the lanes without their own exceptions, and a
# lane whose reset synchronizer has another name than its exceptions use.
FLAT_BAD = $(FLAT_DIR)/bad

comma := ,

# $(call flat_bad,case,environment,start of a line that the report must hold)
define flat_bad
	@rm -f $(FLAT_BAD)/$(1).txt
	@$(FLAT_ENV) SIGNOFF_MODE=full FLAT_CORNER=SS FLAT_REPORT=$(abspath $(FLAT_BAD)/$(1)) $(2) \
	  $(PNR) -threads $(THREADS) -no_init -exit flow/flat_timing.tcl > $(FLAT_BAD)/$(1).log 2>&1; \
	  status=$$?; grep -E "^(lanes|parasitics|FAIL|FLAT)" $(FLAT_BAD)/$(1).txt; \
	  test $$status -eq 1 || { echo "flat timing ended with $$status on $(1), not 1"; exit 1; }; \
	  test "$$(tail -n 1 $(FLAT_BAD)/$(1).txt)" = "FLAT FAIL" || { echo "flat timing did not fail $(1)"; exit 1; }; \
	  grep -q "^$(3)" $(FLAT_BAD)/$(1).txt || { echo "flat timing missed '$(3)' on $(1)"; exit 1; }
endef

# the routed lane with u_lane_ctrl.u_reset_sync renamed, in its netlist and in
# its parasitics alike
$(FLAT_BAD)/renamed_sync.v: $(FLAT_LANE_NETLIST)
	@mkdir -p $(dir $@)
	sed 's/u_lane_ctrl\.u_reset_sync\./u_lane_ctrl.u_reset_hold./g' $< > $@

$(FLAT_BAD)/renamed_sync.spef: $(TOP_LANE_SPEF)
	@mkdir -p $(dir $@)
	sed 's/u_lane_ctrl\\\.u_reset_sync\\\./u_lane_ctrl\\.u_reset_hold\\./g' $< > $@

FLAT_RENAMED = FLAT_LANE_NETLIST=$(abspath $(FLAT_BAD)/renamed_sync.v) FLAT_LANE_SPEF=$(abspath $(FLAT_BAD)/renamed_sync.spef)

top-flat-timing-bad: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(FLAT_LANE_NETLIST) $(LANE_DIR)/5_place.v $(TOP_LANE_SPEF) \
  $(FLAT_BAD)/renamed_sync.v $(FLAT_BAD)/renamed_sync.spef $(TOP_SDC) flow/flat_timing.tcl
	@mkdir -p $(FLAT_BAD)
	@: > $(FLAT_BAD)/no_lane.v
	$(call flat_bad,no_lane,FLAT_LANE_NETLIST=$(abspath $(FLAT_BAD)/no_lane.v),FAIL  u_lane_0 is an empty box)
	$(call flat_bad,placed_lane,FLAT_LANE_NETLIST=$(abspath $(LANE_DIR)/5_place.v),FAIL  hold -)
	$(call flat_bad,lane_3_unextracted,FLAT_LANE_NETLIST=$(abspath $(FLAT_LANE_NETLIST)) FLAT_LANES_WITHOUT_SPEF=u_lane_3,parasitics: missing in u_lane_3$(comma))
	$(call flat_bad,no_lane_exceptions,FLAT_LANE_NETLIST=$(abspath $(FLAT_LANE_NETLIST)) FLAT_SKIP_LANE_EXCEPTIONS=1,FAIL  setup -)
	$(call flat_bad,renamed_sync,$(FLAT_RENAMED),FAIL  lane names: no reset synchronizer flop matches u_lane_ctrl.u_reset_sync.stage)
