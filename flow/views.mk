# hand-off views of both levels, from their routed layouts

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_TOP = $(VIEWS_DIR)/dmt_dsp
VIEWS_LANE = $(VIEWS_DIR)/dmt_lane
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEW_CORNERS := SS TT FF
VIEW_MODES := full reduced shift

.PHONY: views views-top views-lane

# the lane's abstract and timing views come from its own flow, one session a
# corner; the rest are written here
VIEWS_LANE_FILES = $(addprefix $(VIEWS_LANE)/dmt_lane,.gds .lef .v .spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_LANE)/dmt_lane_$(corner).lib $(VIEWS_LANE)/dmt_lane_$(corner).sdf) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_LANE)/dmt_lane_$(mode).sdc)

# The top's constraints derate the SRAMs by corner, so its SDC is written for
# each mode and corner.
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/dmt_dsp,.gds .lef .v .spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/dmt_dsp_$(corner).lib $(VIEWS_TOP)/dmt_dsp_$(corner).sdf) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/dmt_dsp_$(mode)_$(corner).sdc))

define copy_view
	@mkdir -p $(dir $@)
	cp $< $@
endef

# lane

$(VIEWS_LANE)/dmt_lane.gds: $(LANE_DIR)/dmt_lane.gds
	$(copy_view)

$(VIEWS_LANE)/dmt_lane.lef: $(LANE_VIEWS)/dmt_lane.lef
	$(copy_view)

$(VIEWS_LANE)/dmt_lane_%.lib: $(LANE_VIEWS)/dmt_lane_%.lib
	$(copy_view)

$(VIEWS_LANE)/dmt_lane.v: $(LANE_DIR)/dmt_lane.v
	$(copy_view)

# one SPEF a level, as the kit's extraction rules hold a single model
$(VIEWS_LANE)/dmt_lane.spef: $(LANE_DIR)/dmt_lane.spef
	$(copy_view)

VIEWS_LANE_DEPS = $(LANE_DIR)/$(LANE_FINAL).odb $(LANE_DIR)/dmt_lane.spef $(LANE_SDC) flow/lane/common.tcl \
  flow/lane/corners.tcl flow/lane/views_timing.tcl

$(VIEWS_LANE)/dmt_lane_%.sdc: $(VIEWS_LANE_DEPS)
	$(call run_layout,$(LANE_ROUTE_ENV) SIGNOFF_MODE=$* VIEW=sdc VIEW_CORNER=SS VIEW_OUT=$(abspath $@),flow/lane/views_timing.tcl,$(VIEWS_LOGS)/dmt_lane_$*_sdc.log)

$(VIEWS_LANE)/dmt_lane_%.sdf: $(VIEWS_LANE_DEPS)
	$(call run_layout,$(LANE_ROUTE_ENV) SIGNOFF_MODE=full VIEW=sdf VIEW_CORNER=$* VIEW_OUT=$(abspath $@),flow/lane/views_timing.tcl,$(VIEWS_LOGS)/dmt_lane_$*_sdf.log)

# top

VIEWS_TOP_ENV = TOP_DIR=$(abspath $(TOP_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) LANE_VIEWS=$(abspath $(LANE_VIEWS))
VIEWS_TOP_DEPS = $(TOP_DIR)/11_final.odb $(TOP_DIR)/final.spef $(TOP_SDC) flow/top/corners.tcl flow/top/views.tcl

$(VIEWS_TOP)/dmt_dsp.gds: $(TOP_DIR)/dmt_dsp.gds
	$(copy_view)

$(VIEWS_TOP)/dmt_dsp.v: $(TOP_DIR)/final.v
	$(copy_view)

$(VIEWS_TOP)/dmt_dsp.spef: $(TOP_DIR)/final.spef
	$(copy_view)

$(VIEWS_TOP)/dmt_dsp.lef: $(TOP_DIR)/11_final.odb flow/top/views.tcl
	$(call run_layout,$(VIEWS_TOP_ENV) VIEW=lef VIEW_OUT=$(abspath $@),flow/top/views.tcl,$(VIEWS_LOGS)/dmt_dsp_lef.log)

# each timing view reads the lane's view of its own corner
$(VIEWS_TOP)/dmt_dsp_%.lib: $(VIEWS_TOP_DEPS) $(LANE_VIEWS)/dmt_lane_%.lib
	$(call run_layout,$(VIEWS_TOP_ENV) SIGNOFF_MODE=full VIEW=lib VIEW_CORNER=$* VIEW_OUT=$(abspath $@),flow/top/views.tcl,$(VIEWS_LOGS)/dmt_dsp_$*_lib.log)

$(VIEWS_TOP)/dmt_dsp_%.sdf: $(VIEWS_TOP_DEPS) $(LANE_VIEWS)/dmt_lane_%.lib
	$(call run_layout,$(VIEWS_TOP_ENV) SIGNOFF_MODE=full VIEW=sdf VIEW_CORNER=$* VIEW_OUT=$(abspath $@),flow/top/views.tcl,$(VIEWS_LOGS)/dmt_dsp_$*_sdf.log)

define top_sdc_view
$(VIEWS_TOP)/dmt_dsp_$(1)_$(2).sdc: $(VIEWS_TOP_DEPS) $(LANE_VIEWS)/dmt_lane_$(2).lib
	$$(call run_layout,$$(VIEWS_TOP_ENV) SIGNOFF_MODE=$(1) VIEW=sdc VIEW_CORNER=$(2) VIEW_OUT=$$(abspath $$@),flow/top/views.tcl,$$(VIEWS_LOGS)/dmt_dsp_$(1)_$(2)_sdc.log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_sdc_view,$(mode),$(corner)))))

views-lane: $(VIEWS_LANE_FILES)
views-top: $(VIEWS_TOP_FILES)

views: views-lane views-top
	@cd $(VIEWS_DIR) && ls -l $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES)) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# tables of the hand-off documents

# The tables read the build as it stands and rebuild nothing, so that they
# describe the runs that were judged. A missing input fails them.
TABLES_DIR ?= $(BUILD_DIR)/tables
TIMING_REPORTS ?= $(BUILD_DIR)/signoff/lane $(BUILD_DIR)/signoff/top

.PHONY: timing-tables timing-tables-bad top-cell-units

timing-tables:
	@mkdir -p $(TABLES_DIR)
	@for report in $(TIMING_REPORTS); do \
	  python3 flow/timing_table.py $$report --out $(TABLES_DIR)/timing_$$(basename $$report).rst || exit 1; \
	  echo "$(TABLES_DIR)/timing_$$(basename $$report).rst"; \
	done

# the table must refuse a copy of a report without one figure
TIMING_BAD_SOURCE ?= $(firstword $(TIMING_REPORTS))
TIMING_BAD_DIR = $(TABLES_DIR)/timing_bad
TIMING_BAD_FIGURE = hold_slack_reduced_TT_ns

timing-tables-bad:
	@rm -rf $(TIMING_BAD_DIR) && mkdir -p $(TIMING_BAD_DIR)
	@ln -s $(abspath $(TIMING_BAD_SOURCE))/timing $(TIMING_BAD_DIR)/timing
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"][sys.argv[3]]; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(TIMING_BAD_SOURCE)/report.json $(TIMING_BAD_DIR)/report.json $(TIMING_BAD_FIGURE)
	@python3 flow/timing_table.py $(TIMING_BAD_DIR) > /dev/null 2> $(TIMING_BAD_DIR)/message.txt; status=$$?; \
	  cat $(TIMING_BAD_DIR)/message.txt; \
	  test $$status -eq 1 && grep -q $(TIMING_BAD_FIGURE) $(TIMING_BAD_DIR)/message.txt \
	    || { echo "the timing table ended with $$status on a report without $(TIMING_BAD_FIGURE)"; exit 1; }; \
	  echo "timing table on its bad input: fails, as expected"

CELL_UNITS_SYNTH ?= $(SYNTH_DIR)/dmt_dsp.v
CELL_UNITS_LIBS = $(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TOP_LANE_VIEWS)/dmt_lane_SS.lib

top-cell-units:
	@mkdir -p $(TABLES_DIR)
	@python3 flow/cell_units.py --synth $(CELL_UNITS_SYNTH) --final $(TOP_DIR)/final.v \
	  $(addprefix --liberty ,$(CELL_UNITS_LIBS)) --macro fakeregfile_64x64 --block dmt_lane \
	  --per-lane $(TABLES_DIR)/top_cell_units_lanes.rst \
	  --parts u_tx_mapper --parts u_rx_demapper --parts-file $(TABLES_DIR)/top_cell_units_parts.rst \
	  $(if $(CELL_UNITS_RELEASE),--release-synth $(CELL_UNITS_RELEASE) --patch $(CELL_UNITS_PATCH)) \
	  > $(TABLES_DIR)/top_cell_units.rst
	@ls $(TABLES_DIR)/top_cell_units*.rst
