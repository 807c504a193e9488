TOP_NETLIST ?= $(SYNTH_DIR)/dmt_dsp.v
TOP_LANE_ODB ?= $(LANE_DIR)/5_place.odb
TOP_LANE_DEF ?= $(LANE_DIR)/5_place.def
TOP_MODE ?= full
TOP_MIN_LAYER ?= M2
TOP_MAX_LAYER ?= M7
OPENROAD ?= openroad

TOP_SETTINGS = $(PNR_VERSION) THREADS=$(THREADS) MODE=$(TOP_MODE) LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER)
TOP_ENV = TOP_DIR=$(abspath $(TOP_DIR)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  LANE_ODB=$(abspath $(TOP_LANE_ODB)) LANE_SDC=$(abspath $(LANE_SDC)) \
  LANE_LEF=$(abspath $(TOP_DIR)/dmt_lane.lef) LANE_LIB=$(abspath $(TOP_DIR)/dmt_lane_SS.lib) \
  TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) SIGNOFF_MODE=$(TOP_MODE)

CI_CHECKS += check-floorplan-bad check-floorplan

.PHONY: top-views top-floorplan top-place top-picture top-early check-floorplan check-floorplan-bad top-clean

# $(1) stage, $(2) what it reads besides the constraints and its own scripts
define top_stage
$(TOP_DIR)/$(1).sum: $(2) $(TOP_SDC) flow/top/libraries.tcl flow/top/scan.tcl flow/top/$(1).tcl FORCE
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

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST) $(TOP_DIR)/dmt_lane.lef $(TOP_DIR)/dmt_lane_SS.lib))
$(eval $(call top_stage,2_scan_swap,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_global_place,$(TOP_DIR)/2_scan_swap.odb))
$(eval $(call top_stage,4_scan_stitch,$(TOP_DIR)/3_global_place.odb))
$(eval $(call top_stage,5_detail_place,$(TOP_DIR)/4_scan_stitch.odb))

$(TOP_DIR)/placed.def $(TOP_DIR)/power_sources.toml: $(TOP_DIR)/5_detail_place.odb ;

top-views: $(TOP_DIR)/dmt_lane.lef
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/placed.def
	@grep -h -A16 "^placed setup slack" $(TOP_DIR)/logs/5_detail_place.log

top-picture: $(TOP_DIR)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(abspath $(TOP_DIR)/dmt_lane.lef) PICTURE_DEF=$(abspath $<) \
	PICTURE_PNG=$(abspath $(TOP_DIR)/placed.png) PICTURE_LAYERS="$(PICTURE_LAYERS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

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
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/placed.def CHECK_SDC=$(TOP_SDC) LANE_LEF=$(TOP_DIR)/dmt_lane.lef \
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
