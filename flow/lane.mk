LANE_NETLIST ?= $(SYNTH_DIR)/dmt_lane.v
LANE_REPORTS ?= $(LANE_DIR)/reports
LANE_UTILIZATION ?= 0.58
LANE_ASPECT ?= 3
LANE_MIN_LAYER ?= M2
LANE_MAX_LAYER ?= M6
LANE_DENSITY ?= 0.65
LANE_SCAN_CHAINS ?= 4
LANE_PLACE_REPAIR ?= 1
LANE_MODES := full reduced shift

LANE_SETTINGS = $(PNR_VERSION) THREADS=$(THREADS) UTILIZATION=$(LANE_UTILIZATION) ASPECT=$(LANE_ASPECT) \
  LAYERS=$(LANE_MIN_LAYER)-$(LANE_MAX_LAYER) DENSITY=$(LANE_DENSITY) CHAINS=$(LANE_SCAN_CHAINS) \
  REPAIR=$(LANE_PLACE_REPAIR)
LANE_ENV = LANE_DIR=$(abspath $(LANE_DIR)) LANE_NETLIST=$(abspath $(LANE_NETLIST)) \
  LANE_SDC=$(abspath $(LANE_SDC)) LANE_REPORTS=$(abspath $(LANE_REPORTS)) \
  LANE_UTILIZATION=$(LANE_UTILIZATION) LANE_ASPECT=$(LANE_ASPECT) LANE_MIN_LAYER=$(LANE_MIN_LAYER) \
  LANE_MAX_LAYER=$(LANE_MAX_LAYER) LANE_DENSITY=$(LANE_DENSITY) LANE_SCAN_CHAINS=$(LANE_SCAN_CHAINS) \
  LANE_PLACE_REPAIR=$(LANE_PLACE_REPAIR)

.PHONY: lane-floorplan lane-place lane-report lane-picture lane-equivalence lane-clean

# $(1) database, $(2) script, $(3) what it reads
define lane_stage
$(LANE_DIR)/$(1).sum: $(3) $(LANE_SDC) flow/lane/common.tcl flow/lane/$(2).tcl FORCE
	$$(call content_stamp,$$(LANE_SETTINGS))

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/$(1).sum
	$$(call run_layout,$(LANE_ENV) SIGNOFF_MODE=full,flow/lane/$(2).tcl,$(LANE_DIR)/logs/$(1).log)
endef

$(eval $(call lane_stage,1_floorplan,floorplan,$(LANE_NETLIST)))
$(eval $(call lane_stage,2_swap,swap,$(LANE_DIR)/1_floorplan.odb))
$(eval $(call lane_stage,3_gplace,gplace,$(LANE_DIR)/2_swap.odb))
$(eval $(call lane_stage,4_stitch,stitch,$(LANE_DIR)/3_gplace.odb))
$(eval $(call lane_stage,5_place,dplace,$(LANE_DIR)/4_stitch.odb))

$(LANE_DIR)/5_place.def $(LANE_DIR)/5_place.v: $(LANE_DIR)/5_place.odb ;

# placed timing at the slow corner, one session a mode
$(LANE_REPORTS)/%.sum: $(LANE_DIR)/5_place.odb $(LANE_SDC) flow/lane/common.tcl flow/lane/report.tcl FORCE
	$(call content_stamp,$(LANE_SETTINGS))

$(LANE_REPORTS)/place_%.txt: $(LANE_REPORTS)/%.sum
	$(call run_layout,$(LANE_ENV) SIGNOFF_MODE=$*,flow/lane/report.tcl,$(LANE_DIR)/logs/report_$*.log)

.PRECIOUS: $(LANE_REPORTS)/%.sum

lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-place: $(LANE_DIR)/5_place.odb $(LANE_DIR)/5_place.def
lane-report: $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/place_$(mode).txt)
	@grep -h "^clock" $^

# the placed netlist against the RTL, with scan held off and its outputs left out
lane-equivalence: $(LANE_DIR)/5_place.v $(SYNTH_DIR)/dmt_lane.v
	$(call check_equivalence,dmt_lane,$(LANE_RTL),$(LANE_DIR)/5_place.v,$(SYNTH_DIR)/dmt_lane.stages,$(LANE_DIR)/equivalence,lane_clk,scan_en=0 test_mode=0,scan_out)

lane-clean:
	rm -rf $(LANE_DIR)

# cells coloured by unit
lane-picture: $(LANE_REPORTS)/place_full.txt
	python3 flow/lane/unit_map.py $(LANE_REPORTS)/place_cells.csv $(LANE_REPORTS)/place_units.png 6
