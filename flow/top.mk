TOP_NETLIST ?= $(SYNTH_DIR)/dmt_dsp.v
TOP_LANE_ODB ?= $(LANE_DIR)/5_place.odb
TOP_LANE_DEF ?= $(LANE_DIR)/5_place.def
TOP_MODE ?= full
TOP_MIN_LAYER ?= M2
TOP_MAX_LAYER ?= M7
OPENROAD ?= openroad

# The top is laid out on the routed lane's abstract and timing views, so the
# lane is routed first. TOP_LANE_EARLY=1 takes the placed lane's views to
# start the top early, but a top balanced to them does not hold on the routed
# lane, and a build from an empty folder once mixed the two.
TOP_LANE_VIEWS ?= $(LANE_DIR)/views
TOP_LANE_GDS ?= $(LANE_DIR)/dmt_lane.gds
TOP_LANE_EARLY ?= 0
ifeq ($(TOP_LANE_EARLY),1)
TOP_LANE_LEF := $(TOP_DIR)/dmt_lane.lef
TOP_LANE_LIB := $(TOP_DIR)/dmt_lane_SS.lib
else
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/dmt_lane.lef
TOP_LANE_LIB := $(TOP_LANE_VIEWS)/dmt_lane_SS.lib
endif
TOP_LANE_LIBS = $(foreach corner,SS TT FF,$(TOP_LANE_VIEWS)/dmt_lane_$(corner).lib)

TOP_SETTINGS = $(PNR_VERSION) THREADS=$(THREADS) MODE=$(TOP_MODE) LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER)
TOP_ENV = TOP_DIR=$(abspath $(TOP_DIR)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  LANE_ODB=$(abspath $(TOP_LANE_ODB)) LANE_SDC=$(abspath $(LANE_SDC)) \
  LANE_LEF=$(abspath $(TOP_LANE_LEF)) LANE_LIB=$(abspath $(TOP_LANE_LIB)) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
  TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) SIGNOFF_MODE=$(TOP_MODE)

CI_CHECKS += check-floorplan-bad check-floorplan

.PHONY: top-trace-port-hold top-views top-floorplan top-place top-cts top-repair top-groute top-route top-gds top-clocks top-clocks-bad \
  top-route-picture top-signoff top-picture top-early check-floorplan check-floorplan-bad top-clean

# $(1) stage, $(2) what it reads besides the constraints and its own scripts
define top_stage
$(TOP_DIR)/$(1).sum: $(2) $(TOP_SDC) $(TOP_LANE_LIB) flow/top/libraries.tcl flow/top/scan.tcl flow/top/$(1).tcl FORCE
	$$(call content_stamp,$$(TOP_SETTINGS))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sum
	$$(call run_layout,$(TOP_ENV),flow/top/$(1).tcl,$(TOP_DIR)/logs/$(1).log)
endef

# the lane's abstract and slow timing view, from its placed database
$(TOP_DIR)/0_lane_views.sum: $(TOP_LANE_ODB) $(LANE_SDC) flow/top/libraries.tcl flow/top/0_lane_views.tcl FORCE
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_DIR)/dmt_lane.lef: $(TOP_DIR)/0_lane_views.sum
	$(call run_layout,$(TOP_ENV) LANE_LIB=,flow/top/0_lane_views.tcl,$(TOP_DIR)/logs/0_lane_views.log)

$(TOP_DIR)/dmt_lane_SS.lib: $(TOP_DIR)/dmt_lane.lef ;

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB)))
$(eval $(call top_stage,2_scan_swap,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_global_place,$(TOP_DIR)/2_scan_swap.odb))
$(eval $(call top_stage,4_scan_stitch,$(TOP_DIR)/3_global_place.odb))
$(eval $(call top_stage,5_detail_place,$(TOP_DIR)/4_scan_stitch.odb))

$(TOP_DIR)/placed.def $(TOP_DIR)/power_sources.toml: $(TOP_DIR)/5_detail_place.odb ;

# clock trees; the fabric SRAM ports run this far ahead of the fabric registers
TOP_SRAM_EARLY ?= 50

$(TOP_DIR)/6_cts.sum: $(TOP_DIR)/5_detail_place.odb $(TOP_SDC) $(TOP_LANE_LIB) flow/top/libraries.tcl flow/top/clocks.tcl \
  flow/top/6_cts.tcl FORCE
	$(call content_stamp,$(TOP_SETTINGS) SRAM_EARLY=$(TOP_SRAM_EARLY))

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.sum
	$(call run_layout,$(TOP_ENV) TOP_SRAM_EARLY=$(TOP_SRAM_EARLY),flow/top/6_cts.tcl,$(TOP_DIR)/logs/6_cts.log)

# the scan clock's fabric branch, balanced in shift
$(TOP_DIR)/7_scan_clock.sum: $(TOP_DIR)/6_cts.odb $(TOP_SDC) $(TOP_LANE_LIB) flow/top/libraries.tcl flow/top/clocks.tcl \
  flow/top/7_scan_clock.tcl FORCE
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_DIR)/7_scan_clock.odb: $(TOP_DIR)/7_scan_clock.sum
	$(call run_layout,$(TOP_ENV) SIGNOFF_MODE=shift,flow/top/7_scan_clock.tcl,$(TOP_DIR)/logs/7_scan_clock.log)

# timing repair after the tree, first in full and then in shift, each at SS and FF;
# hold repaired to 10 ps came out at 6.5 ps after routing, on a scan path into
# a gated mapper entry, so hold is repaired to 14 ps
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 14
TOP_REPAIR_SETTINGS = $(TOP_SETTINGS) SETUP=$(TOP_SETUP_MARGIN) HOLD=$(TOP_HOLD_MARGIN)
TOP_REPAIR_DEPS = $(TOP_SDC) $(TOP_LANE_LIBS) flow/top/corners.tcl flow/top/8_repair.tcl FORCE
TOP_REPAIR_ENV = $(TOP_ENV) TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN)

$(TOP_DIR)/8_repair_full.sum: $(TOP_DIR)/7_scan_clock.odb $(TOP_REPAIR_DEPS)
	$(call content_stamp,$(TOP_REPAIR_SETTINGS))

$(TOP_DIR)/8_repair_full.odb: $(TOP_DIR)/8_repair_full.sum
	$(call run_layout,$(TOP_REPAIR_ENV) SIGNOFF_MODE=full REPAIR_FROM=7_scan_clock,flow/top/8_repair.tcl,$(TOP_DIR)/logs/8_repair_full.log)

$(TOP_DIR)/8_repair_shift.sum: $(TOP_DIR)/8_repair_full.odb $(TOP_REPAIR_DEPS)
	$(call content_stamp,$(TOP_REPAIR_SETTINGS))

$(TOP_DIR)/8_repair_shift.odb: $(TOP_DIR)/8_repair_shift.sum
	$(call run_layout,$(TOP_REPAIR_ENV) SIGNOFF_MODE=shift REPAIR_FROM=8_repair_full,flow/top/8_repair.tcl,$(TOP_DIR)/logs/8_repair_shift.log)

# global route and repair on its wires, in full and then in shift, at SS and FF
$(TOP_DIR)/9_groute_full.sum: $(TOP_DIR)/8_repair_shift.odb $(TOP_REPAIR_DEPS) flow/top/clocks.tcl flow/top/scan.tcl flow/top/9_groute.tcl
	$(call content_stamp,$(TOP_REPAIR_SETTINGS))

$(TOP_DIR)/9_groute_full.odb: $(TOP_DIR)/9_groute_full.sum
	@mkdir -p $(TOP_DIR)/reports
	$(call run_layout,$(TOP_REPAIR_ENV) SIGNOFF_MODE=full GROUTE_FROM=8_repair_shift,flow/top/9_groute.tcl,$(TOP_DIR)/logs/9_groute_full.log)

$(TOP_DIR)/9_groute_shift.sum: $(TOP_DIR)/9_groute_full.odb $(TOP_REPAIR_DEPS) flow/top/clocks.tcl flow/top/scan.tcl flow/top/9_groute.tcl
	$(call content_stamp,$(TOP_REPAIR_SETTINGS))

$(TOP_DIR)/9_groute_shift.odb: $(TOP_DIR)/9_groute_shift.sum
	$(call run_layout,$(TOP_REPAIR_ENV) SIGNOFF_MODE=shift GROUTE_FROM=9_groute_full,flow/top/9_groute.tcl,$(TOP_DIR)/logs/9_groute_shift.log)

# detailed route; hold in shift repaired on the routes' own extraction and
# rerouted; then fill, the final database, DEF, netlist and parasitics
TOP_PORT_HOLD_MARGIN ?= 10
$(eval $(call top_stage,10_route,$(TOP_DIR)/9_groute_shift.odb $(TOP_LANE_LIBS) flow/top/corners.tcl))

$(TOP_DIR)/10_hold.sum: $(TOP_DIR)/10_route.odb $(TOP_REPAIR_DEPS) flow/top/edits.tcl flow/top/10_hold.tcl
	$(call content_stamp,$(TOP_SETTINGS) PORT_HOLD=$(TOP_PORT_HOLD_MARGIN))

$(TOP_DIR)/10_hold.odb: $(TOP_DIR)/10_hold.sum
	$(call run_layout,$(TOP_ENV) SIGNOFF_MODE=shift TOP_PORT_HOLD_MARGIN=$(TOP_PORT_HOLD_MARGIN),flow/top/10_hold.tcl,$(TOP_DIR)/logs/10_hold.log)

$(eval $(call top_stage,10_reroute,$(TOP_DIR)/10_hold.odb $(TOP_LANE_LIBS) flow/top/corners.tcl))
$(eval $(call top_stage,11_final,$(TOP_DIR)/10_reroute.odb))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/11_final.odb ;

# GDS: the kit's cells and the routed lane, with the fakeregfile left empty
KLAYOUT ?= klayout
SIGNOFF ?= signoff

$(TOP_DIR)/dmt_dsp.gds: $(TOP_DIR)/final.def $(TOP_LANE_LEF) $(TOP_LANE_GDS) flow/top/gds.py
	@mkdir -p $(TOP_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  LANE_GDS=$(abspath $(TOP_LANE_GDS)) $(KLAYOUT) -b -r flow/top/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(TOP_DIR)/logs/gds.log

# Clock insertion and skew on the flat design, every lane as its routed
# netlist, in every mode and corner. The bad case puts the placed lane, which
# has no tree yet, in each lane's place.
TOP_LANE_ROUTED_DEF ?= $(LANE_DIR)/dmt_lane.def
TOP_LANE_SPEF ?= $(LANE_DIR)/dmt_lane.spef
TOP_CLOCKS = $(TOP_DIR)/clocks
TOP_MODES := full reduced shift
TOP_CORNERS := SS TT FF
CLOCK_LIMITS = CLOCK_DAC_INSERTION=345 CLOCK_LANE_INSERTION=595 CLOCK_LANE_SKEW=80 CLOCK_SRAM_SKEW=100 \
  CLOCK_FABRIC_INSERTION=350 CLOCK_FABRIC_SKEW=80
TOP_CLOCK_ENV = $(CLOCK_LIMITS) CLOCK_TOP_NETLIST=$(abspath $(TOP_DIR)/final.v) CLOCK_TOP_SPEF=$(abspath $(TOP_DIR)/final.spef) \
  CLOCK_SDC=$(abspath $(TOP_SDC))

$(TOP_DIR)/flat/dmt_lane.v: $(TOP_LANE_ROUTED_DEF) flow/top/lane_netlist.tcl
	@mkdir -p $(dir $@)
	$(call run_layout,LANE_DEF=$(abspath $<) LANE_NETLIST=$(abspath $@),flow/top/lane_netlist.tcl,$(TOP_DIR)/logs/lane_netlist.log)

$(TOP_CLOCKS)/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/flat/dmt_lane.v $(TOP_LANE_SPEF) $(TOP_SDC) \
  flow/clock_top_report.tcl
	@mkdir -p $(TOP_CLOCKS)
	$(call run_layout,$(TOP_CLOCK_ENV) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_LANE_NETLIST=$(abspath $(TOP_DIR)/flat/dmt_lane.v) CLOCK_LANE_SPEF=$(abspath $(TOP_LANE_SPEF)) \
	  CLOCK_REPORT=$(abspath $(TOP_CLOCKS)/$*),flow/clock_top_report.tcl,$(TOP_CLOCKS)/$*.log)

top-clocks: $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_CLOCKS)/$(mode)_$(corner).txt))
	@cat $^

top-clocks-bad: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(LANE_DIR)/5_place.v
	@mkdir -p $(TOP_CLOCKS)/bad
	@$(TOP_CLOCK_ENV) SIGNOFF_MODE=full CLOCK_CORNER=SS CLOCK_LANE_NETLIST=$(abspath $(LANE_DIR)/5_place.v) \
	  CLOCK_LANE_SPEF=$(abspath $(TOP_LANE_SPEF)) CLOCK_REPORT=$(abspath $(TOP_CLOCKS)/bad/full_SS) \
	  $(PNR) -threads $(THREADS) -no_init -exit flow/clock_top_report.tcl > $(TOP_CLOCKS)/bad/full_SS.log 2>&1; \
	  status=$$?; cat $(TOP_CLOCKS)/bad/full_SS.txt; \
	  test $$status -eq 1 || { echo "the clock report ended with $$status on the placed lanes, not 1"; exit 1; }; \
	  grep -q "^FAIL  lane_insertion" $(TOP_CLOCKS)/bad/full_SS.txt || { echo "the clock report missed the insertion"; exit 1; }

# Trace of the shift-mode hold of one scan input port at FF, on the
# global-route estimate and on the routed layout (runs/port_hold_trace.rst).
TOP_TRACE_FROM ?= scan_in[4]
TOP_TRACE := $(TOP_DIR)/trace
top-trace-port-hold: $(TOP_DIR)/11_final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/9_groute_shift.odb flow/top/trace_port_hold.tcl
	@mkdir -p $(TOP_TRACE)
	@for reading in groute final; do for order in flow signoff; do \
	  $(TOP_ENV) SIGNOFF_MODE=shift TRACE_READING=$$reading TRACE_ORDER=$$order TRACE_FROM='$(TOP_TRACE_FROM)' \
	    $(PNR) -threads $(THREADS) -no_init -exit flow/top/trace_port_hold.tcl > $(TOP_TRACE)/port_hold_$${reading}_$$order.log 2>&1 \
	    || { tail -n 20 $(TOP_TRACE)/port_hold_$${reading}_$$order.log; exit 1; }; \
	  grep "^trace $$reading $$order: " $(TOP_TRACE)/port_hold_$${reading}_$$order.log; \
	  grep -q "^trace $$reading $$order: hold slack" $(TOP_TRACE)/port_hold_$${reading}_$$order.log \
	    || { echo "no slack in the $$reading $$order trace"; exit 1; }; \
	done; done

# the routed top as a picture
top-route-picture: $(TOP_DIR)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(abspath $(TOP_LANE_LEF)) PICTURE_DEF=$(abspath $<) \
	PICTURE_PNG=$(abspath $(TOP_DIR)/routed.png) PICTURE_LAYERS="M4 M5" PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/top/picture.tcl > $(TOP_DIR)/logs/route_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/route_picture.log; exit 1; }

# one whole sign-off run of the top, after the lane's, whose report its
# levels check reads; a parallel make runs no two whole runs at once.
# As for the lane, the run compares its figures with runs/signoff.csv, and
# SIGNOFF_ARGS=--record renews its row.
top-signoff: $(TOP_DIR)/final.def $(TOP_DIR)/dmt_dsp.gds $(SYNTH_DIR)/dmt_dsp.v | lane-signoff
	nice $(SIGNOFF) run -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) signoff/dmt_dsp.toml --out $(BUILD_DIR)/signoff/top > $(TOP_DIR)/logs/signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(TOP_DIR)/logs/signoff.log; exit $$status

top-views: $(TOP_LANE_LEF) $(TOP_LANE_LIB)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/placed.def
	@grep -h -A16 "^placed setup slack" $(TOP_DIR)/logs/5_detail_place.log

top-picture: $(TOP_DIR)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(abspath $(TOP_LANE_LEF)) PICTURE_DEF=$(abspath $<) \
	PICTURE_PNG=$(abspath $(TOP_DIR)/placed.png) PICTURE_LAYERS="$(PICTURE_LAYERS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

top-cts: $(TOP_DIR)/6_cts.odb
top-repair: $(TOP_DIR)/8_repair_shift.odb
top-groute: $(TOP_DIR)/9_groute_shift.odb
top-route: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/dmt_dsp.gds

top-early: $(TOP_DIR)/placed.def
	signoff run signoff/dmt_dsp.toml --early $<

# the project's floorplan and scan rules on the placed designs of both levels
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

check-floorplan: $(TOP_LANE_DEF) $(TOP_DIR)/placed.def
	@mkdir -p $(TOP_DIR)/logs
	@status=0; \
	CHECK_LEVEL=lane CHECK_DEF=$(TOP_LANE_DEF) CHECK_SDC=$(LANE_SDC) CHECK_LAYERS=$(LANE_MIN_LAYER)-$(LANE_MAX_LAYER) \
	  $(CHECK_FLOORPLAN) > $(TOP_DIR)/logs/check_lane.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|checking|  )" $(TOP_DIR)/logs/check_lane.log; \
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/placed.def CHECK_SDC=$(TOP_SDC) LANE_LEF=$(TOP_LANE_LEF) \
	CHECK_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) $(CHECK_FLOORPLAN) > $(TOP_DIR)/logs/check_top.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|checking|  )" $(TOP_DIR)/logs/check_top.log; \
	exit $$status

# the check passes the generator's clean floorplan and fails the committed edited one on exactly the
# rules that its edits break
CHECK_CASE = tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(TOP_DIR)/logs
	@python3 $(CHECK_CASE)/generate.py --clean $(TOP_DIR)/floorplan_clean
	@CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/floorplan_clean/dmt_dsp.def CHECK_SDC=$(TOP_DIR)/floorplan_clean/dmt_dsp.sdc \
	LANE_LEF=$(TOP_DIR)/floorplan_clean/dmt_lane.lef CHECK_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
	  $(CHECK_FLOORPLAN) > $(TOP_DIR)/logs/check_clean.log 2>&1 \
	  || { grep -E "^FAIL" $(TOP_DIR)/logs/check_clean.log; echo "the clean floorplan failed"; exit 1; }
	@CHECK_LEVEL=top CHECK_DEF=$(CHECK_CASE)/dmt_dsp.def CHECK_SDC=$(CHECK_CASE)/dmt_dsp.sdc \
	LANE_LEF=$(CHECK_CASE)/dmt_lane.lef CHECK_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
	  $(CHECK_FLOORPLAN) > $(TOP_DIR)/logs/check_bad.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|checking)" $(TOP_DIR)/logs/check_bad.log; \
	  test $$status -eq 1 || { echo "the check ended with $$status on the bad floorplan, not 1"; exit 1; }; \
	  failed=$$(sed -n 's/^FAIL  \([a-z]*\):.*/\1/p' $(TOP_DIR)/logs/check_bad.log | sort -u | tr '\n' ' '); \
	  wanted=$$(sort -u $(CHECK_CASE)/expected | tr '\n' ' '); \
	  test "$$failed" = "$$wanted" || { echo "failed rules '$$failed', expected '$$wanted'"; exit 1; }

top-clean:
	rm -rf $(TOP_DIR)
