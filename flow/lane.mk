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

# clock tree, routing and hand-off views

LANE_CTS_MAX_SKEW ?= 40
LANE_DAC_TAP_LEVELS ?= 2
LANE_DAC_TAP_BUFFER ?= BUFx12f_ASAP7_75t_SL
LANE_SETUP_MARGIN ?= 5
LANE_HOLD_MARGIN ?= 10
LANE_ROUTE_ADJUSTMENT ?= 0.25
LANE_FINAL ?= 8_route
LANE_VIEWS ?= $(LANE_DIR)/views
LANE_CLOCKS ?= $(LANE_DIR)/clocks
LANE_TIMING ?= $(LANE_DIR)/timing
LANE_CORNERS := SS TT FF
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# targets of the clock measurement: DAC launch flops, any flop (595 ps less
# the top's 160), skew, and slew at the typical corner only
CLOCK_DAC_INSERTION ?= 185
CLOCK_MAX_INSERTION ?= 435
CLOCK_MAX_SKEW ?= 80
CLOCK_MAX_SLEW_TT ?= 60

# the top's M7 straps as they cross lane 0 (flow/top/1_floorplan.tcl)
LANE_TOP_STRAP_PITCH ?= 10.88
LANE_TOP_STRAP_VDD ?= 2.512
LANE_TOP_STRAP_VSS ?= 1.424

LANE_ROUTE_SETTINGS = $(LANE_SETTINGS) SKEW=$(LANE_CTS_MAX_SKEW) TAP=$(LANE_DAC_TAP_LEVELS) TAP_BUFFER=$(LANE_DAC_TAP_BUFFER) \
  SETUP=$(LANE_SETUP_MARGIN) HOLD=$(LANE_HOLD_MARGIN) ADJUSTMENT=$(LANE_ROUTE_ADJUSTMENT)
LANE_ROUTE_ENV = $(LANE_ENV) LANE_CTS_MAX_SKEW=$(LANE_CTS_MAX_SKEW) LANE_DAC_TAP_LEVELS=$(LANE_DAC_TAP_LEVELS) LANE_DAC_TAP_BUFFER=$(LANE_DAC_TAP_BUFFER) \
  LANE_SETUP_MARGIN=$(LANE_SETUP_MARGIN) LANE_HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
  LANE_ROUTE_ADJUSTMENT=$(LANE_ROUTE_ADJUSTMENT) LANE_FINAL=$(LANE_FINAL) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
  LANE_SPEF=$(abspath $(LANE_DIR)/dmt_lane.spef)

SIGNOFF_CHECKS += lane-clocks-bad lane-clocks

.PHONY: lane-cts lane-groute lane-route lane-route-equivalence lane-gds lane-views lane-clocks lane-clocks-bad lane-timing \
  lane-route-picture lane-power-sources lane-signoff

# $(1) database, $(2) script, $(3) what it reads
define lane_route_stage
$(LANE_DIR)/$(1).sum: $(3) $(LANE_SDC) flow/lane/common.tcl flow/lane/corners.tcl flow/lane/$(2).tcl FORCE
	$$(call content_stamp,$$(LANE_ROUTE_SETTINGS))

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/$(1).sum
	$$(call run_layout,$(LANE_ROUTE_ENV) SIGNOFF_MODE=full,flow/lane/$(2).tcl,$(LANE_DIR)/logs/$(1).log)
endef

$(eval $(call lane_route_stage,6_cts,cts,$(LANE_DIR)/5_place.odb))
$(eval $(call lane_route_stage,7_groute,groute,$(LANE_DIR)/6_cts.odb))
$(eval $(call lane_route_stage,8_route,route,$(LANE_DIR)/7_groute.odb))

$(LANE_DIR)/8_route.def $(LANE_DIR)/8_route.v: $(LANE_DIR)/8_route.odb ;

# the final layout, its netlist, parasitics and GDS; a copy that is
# unchanged keeps its date, so what is made from it is not made again
$(LANE_DIR)/dmt_lane.def: $(LANE_DIR)/$(LANE_FINAL).def
	@cmp -s $< $@ || cp $< $@

$(LANE_DIR)/dmt_lane.v: $(LANE_DIR)/$(LANE_FINAL).v
	@cmp -s $< $@ || cp $< $@

$(LANE_DIR)/dmt_lane.spef: $(LANE_DIR)/dmt_lane.def flow/lane/extract.tcl
	@mkdir -p $(LANE_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lane/extract.tcl > $(LANE_DIR)/logs/extract.log 2>&1 \
	  || { tail -n 20 $(LANE_DIR)/logs/extract.log; exit 1; }

$(LANE_DIR)/dmt_lane.gds: $(LANE_DIR)/dmt_lane.def flow/lane/gds.py
	@mkdir -p $(LANE_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@) \
	  $(KLAYOUT) -b -r flow/lane/gds.py > $(LANE_DIR)/logs/gds.log 2>&1 || { cat $(LANE_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(LANE_DIR)/logs/gds.log

# LEF abstract and one timing view a corner, each in a session of its own
$(LANE_VIEWS)/dmt_lane.lef: $(LANE_DIR)/$(LANE_FINAL).odb flow/lane/views.tcl
	$(call run_layout,$(LANE_ROUTE_ENV) SIGNOFF_MODE=full LANE_VIEW=lef,flow/lane/views.tcl,$(LANE_DIR)/logs/view_lef.log)

$(LANE_VIEWS)/dmt_lane_%.lib: $(LANE_DIR)/$(LANE_FINAL).odb $(LANE_DIR)/dmt_lane.spef $(LANE_SDC) flow/lane/views.tcl
	$(call run_layout,$(LANE_ROUTE_ENV) SIGNOFF_MODE=full LANE_VIEW=$*,flow/lane/views.tcl,$(LANE_DIR)/logs/view_$*.log)

# clock insertion, skew and slew in every mode and corner
CLOCK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SDC=$(LANE_SDC) CLOCK_DAC_INSERTION=$(CLOCK_DAC_INSERTION) \
  CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW)

$(LANE_CLOCKS)/%.txt: $(LANE_DIR)/dmt_lane.def $(LANE_DIR)/dmt_lane.spef $(LANE_SDC) flow/clock_report.tcl
	@mkdir -p $(LANE_CLOCKS)
	@$(CLOCK_RUN) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_MAX_SLEW=$(if $(filter TT,$(word 2,$(subst _, ,$*))),$(CLOCK_MAX_SLEW_TT)) \
	  CLOCK_DEF=$(LANE_DIR)/dmt_lane.def CLOCK_SPEF=$(LANE_DIR)/dmt_lane.spef CLOCK_REPORT=$(LANE_CLOCKS)/$* \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clock_report.tcl > $(LANE_CLOCKS)/$*.log 2>&1 \
	  || { cat $(LANE_CLOCKS)/$*.txt 2>/dev/null || tail -n 20 $(LANE_CLOCKS)/$*.log; exit 1; }

lane-clocks: $(foreach mode,$(LANE_MODES),$(foreach corner,$(LANE_CORNERS),$(LANE_CLOCKS)/$(mode)_$(corner).txt))
	@cat $^

# the bad case: the placed lane routed with no clock tree
LANE_NO_TREE = $(LANE_DIR)/notree

$(LANE_NO_TREE)/8_route.def: $(LANE_DIR)/5_place.odb flow/lane/groute.tcl flow/lane/route.tcl
	@mkdir -p $(LANE_NO_TREE)
	cp $< $(LANE_NO_TREE)/6_cts.odb
	$(call run_layout,$(LANE_ROUTE_ENV) LANE_DIR=$(abspath $(LANE_NO_TREE)) LANE_REPORTS=$(abspath $(LANE_NO_TREE)) SIGNOFF_MODE=full,flow/lane/groute.tcl,$(LANE_NO_TREE)/logs/7_groute.log)
	$(call run_layout,$(LANE_ROUTE_ENV) LANE_DIR=$(abspath $(LANE_NO_TREE)) LANE_REPORTS=$(abspath $(LANE_NO_TREE)) SIGNOFF_MODE=full,flow/lane/route.tcl,$(LANE_NO_TREE)/logs/8_route.log)

$(LANE_NO_TREE)/8_route.spef: $(LANE_NO_TREE)/8_route.def flow/lane/extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lane/extract.tcl > $(LANE_NO_TREE)/logs/extract.log 2>&1 \
	  || { tail -n 20 $(LANE_NO_TREE)/logs/extract.log; exit 1; }

lane-clocks-bad: $(LANE_NO_TREE)/8_route.def $(LANE_NO_TREE)/8_route.spef flow/clock_report.tcl
	@$(CLOCK_RUN) SIGNOFF_MODE=full CLOCK_CORNER=TT CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW_TT) CLOCK_DEF=$(LANE_NO_TREE)/8_route.def \
	  CLOCK_SPEF=$(LANE_NO_TREE)/8_route.spef CLOCK_REPORT=$(LANE_NO_TREE)/clocks_full_TT \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clock_report.tcl > $(LANE_NO_TREE)/logs/clocks.log 2>&1; \
	  status=$$?; cat $(LANE_NO_TREE)/clocks_full_TT.txt; \
	  test $$status -eq 1 || { echo "the clock report ended with $$status on the lane without a tree, not 1"; exit 1; }; \
	  for figure in dac insertion skew slew; do grep -q "^FAIL  $$figure " $(LANE_NO_TREE)/clocks_full_TT.txt \
	    || { echo "the clock report did not fail $$figure on the lane without a tree"; exit 1; }; done

# routed timing and electrical limits in every mode and corner
$(LANE_TIMING)/%.txt: $(LANE_DIR)/dmt_lane.def $(LANE_DIR)/dmt_lane.spef $(LANE_SDC) flow/lane/timing.tcl flow/lane/corners.tcl
	@mkdir -p $(LANE_TIMING)
	@PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_DEF=$(LANE_DIR)/dmt_lane.def TIMING_SPEF=$(LANE_DIR)/dmt_lane.spef TIMING_SDC=$(LANE_SDC) \
	  TIMING_REPORT=$(LANE_TIMING)/$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lane/timing.tcl \
	  > $(LANE_TIMING)/$*.log 2>&1 || { tail -n 20 $(LANE_TIMING)/$*.log; exit 1; }

lane-timing: $(foreach mode,$(LANE_MODES),$(foreach corner,$(LANE_CORNERS),$(LANE_TIMING)/$(mode)_$(corner).txt))
	@cat $^

# the routed netlist against the RTL, with scan held off and its outputs left out
lane-route-equivalence: $(LANE_DIR)/dmt_lane.v $(SYNTH_DIR)/dmt_lane.v
	$(call check_equivalence,dmt_lane,$(LANE_RTL),$(LANE_DIR)/dmt_lane.v,$(SYNTH_DIR)/dmt_lane.stages,$(LANE_DIR)/route_equivalence,lane_clk,scan_en=0 test_mode=0,scan_out)

lane-cts: $(LANE_DIR)/6_cts.odb
lane-groute: $(LANE_DIR)/7_groute.odb
lane-route: $(LANE_DIR)/dmt_lane.def
lane-gds: $(LANE_DIR)/dmt_lane.gds
lane-views: $(LANE_VIEWS)/dmt_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/dmt_lane_$(corner).lib)

# the routed lane, and a small copy for the run records
LANE_PICTURE ?= runs/lane_routed.png
lane-route-picture: $(LANE_DIR)/dmt_lane.def flow/lane/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(LANE_REPORTS)/routed.png) \
	  PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lane/picture.tcl \
	  > $(LANE_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/picture.log; exit 1; }
	convert $(LANE_REPORTS)/routed.png -resize 260x -colors 32 \
	  -set comment "made by make lane-route-picture from $(LANE_DIR)/dmt_lane.def" PNG8:$(LANE_PICTURE)

# feed points for [power] in signoff/dmt_lane.toml
lane-power-sources: $(LANE_DIR)/dmt_lane.def
	@python3 flow/lane/power_sources.py --def $< --pitch $(LANE_TOP_STRAP_PITCH) \
	  --vdd $(LANE_TOP_STRAP_VDD) --vss $(LANE_TOP_STRAP_VSS)

# one whole sign-off run of the lane; SIGNOFF_ARGS=--record renews its row
# in runs/signoff.csv
SIGNOFF_ARGS ?=
lane-signoff: $(LANE_DIR)/dmt_lane.def $(LANE_DIR)/dmt_lane.gds $(SYNTH_DIR)/dmt_lane.v
	nice $(SIGNOFF) run -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) signoff/dmt_lane.toml --out $(BUILD_DIR)/signoff/lane \
	  > $(LANE_DIR)/logs/signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(LANE_DIR)/logs/signoff.log; exit $$status
