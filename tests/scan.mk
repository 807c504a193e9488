# scan shift through every chain, on the routed netlists

BUILD_DIR ?= build
LANE_DIR ?= $(BUILD_DIR)/lane
TOP_DIR ?= $(BUILD_DIR)/top
THREADS ?= 4
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifndef SIM
include tools/tools.mk
endif

SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_TIME_LIMIT ?= 600
SCAN_LANE_RECORD ?= $(LANE_DIR)/logs/4_stitch.log
SCAN_TOP_RECORD ?= $(TOP_DIR)/logs/4_scan_stitch.log

# A level given as DEF (the placed top, say) gets its netlist written from
# that, the top with the lane abstract beside it.
SCAN_TOP_DEF ?=
SCAN_TOP_LEF ?= $(TOP_DIR)/dmt_lane.lef
SCAN_TOP_WRITTEN := $(SCAN_DIR)/netlists/dmt_dsp.v
ifeq ($(SCAN_TOP_DEF),)
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final.v
else
SCAN_TOP_NETLIST ?= $(SCAN_TOP_WRITTEN)
endif

SCAN_LANE_DEF ?=
SCAN_LANE_WRITTEN := $(SCAN_DIR)/netlists/dmt_lane.v
ifeq ($(SCAN_LANE_DEF),)
SCAN_LANE_NETLIST ?= $(TOP_DIR)/flat/dmt_lane.v
else
SCAN_LANE_NETLIST ?= $(SCAN_LANE_WRITTEN)
endif

# The fault runs break the placed lane, so that the landing checks need no
# routed layout. SCAN_BAD_NETLIST can name any traced lane netlist.
SCAN_BAD_NETLIST ?= $(LANE_DIR)/5_place.v

.PHONY: scan-sim scan-sim-bad scan-cells

CI_CHECKS += scan-sim-bad

# kit cell models
SCAN_KIT := $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_FILES := $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v
SCAN_KIT_COPIES := $(foreach vt,L SL,$(patsubst $(SCAN_KIT)/%,$(SCAN_DIR)/cells/$(vt)/%,$(SCAN_KIT_FILES)))
SCAN_CELLS := $(SCAN_KIT_FILES) $(SCAN_KIT_COPIES)

# the kit models only its RVT cells, so the LVT and SLVT cells get renamed
# copies at run time, without the UDPs that the RVT files already define
$(SCAN_DIR)/cells/L/%.v: $(SCAN_KIT)/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/SL/%.v: $(SCAN_KIT)/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

scan-cells: $(SCAN_KIT_COPIES)
	@test -n "$(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)" || { echo "no cell models in $(SCAN_KIT)"; exit 1; }

# $(call write_netlist,def,lane abstract or nothing): the netlist of a layout handed over as DEF
define write_netlist
@mkdir -p $(dir $@)
@PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(if $(2),$(abspath $(2))) NETLIST_DEF=$(abspath $(1)) NETLIST_OUT=$(abspath $@) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) tb/scan/write_netlist.tcl > $(basename $@).log 2>&1 \
  || { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }
endef

$(SCAN_TOP_WRITTEN): $(SCAN_TOP_DEF) $(SCAN_TOP_LEF) tb/scan/write_netlist.tcl
	$(call write_netlist,$(SCAN_TOP_DEF),$(SCAN_TOP_LEF))

$(SCAN_LANE_WRITTEN): $(SCAN_LANE_DEF) tb/scan/write_netlist.tcl
	$(call write_netlist,$(SCAN_LANE_DEF),)

SCAN_TRACE = timeout $(SCAN_TIME_LIMIT) python3 tb/scan/trace_chains.py
SCAN_LANE_BENCH := tb/scan/scan_stream.sv tb/scan/scan_lane_tb.sv
SCAN_DSP_BENCH := tb/scan/scan_stream.sv tb/scan/scan_dsp_tb.sv

# $(call scan_level,folder,netlist,module,chains,record,trace options,design files,bench top,bench files)
# traces the chains, shifts them and leaves the verdict in folder/verdict
define scan_level
mkdir -p $(1); rm -f $(1)/verdict $(1)/chains.txt; start=$$(date +%s); \
$(SCAN_TRACE) --netlist $(2) --top $(3) --cells $(SCAN_CELLS) $(7) --chains $(4) --record $(5) $(6) \
  --out $(1)/chains.txt --order $(1)/order.txt > $(1)/trace.log 2>&1; trace=$$?; \
printf '%s\n' $(SCAN_CELLS) $(7) $(2) $(9) > $(1)/files.f; \
timeout $(SCAN_TIME_LIMIT) $(call simulate,$(1)/files.f,$(8),+chains=$(abspath $(1))/chains.txt,$(1)/sim.log); \
sim=$$?; grep -v ' flops (' $(1)/trace.log | head -n 20; \
grep -E '^(netlist|chain)[ :]|^scan: ' $(1)/sim.log; \
if [ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -qx 'SCAN PASS' $(1)/sim.log; then verdict=PASS; \
else verdict=FAIL; fi; \
echo "$(3) on $(2): trace exit $$trace, simulation exit $$sim, $$(( $$(date +%s) - start )) s, SCAN $$verdict"; \
echo $$verdict > $(1)/verdict
endef

# the lane's four chains on the lane netlist alone, then all 36 chains at the
# ports of dmt_dsp with the eight lanes as lane netlists
scan-sim: scan-cells $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	@$(call scan_level,$(SCAN_DIR)/lane,$(SCAN_LANE_NETLIST),dmt_lane,0:3,$(SCAN_LANE_RECORD),,,scan_lane_tb,$(SCAN_LANE_BENCH))
	@$(call scan_level,$(SCAN_DIR)/dsp,$(SCAN_TOP_NETLIST),dmt_dsp,0:35,$(SCAN_TOP_RECORD),--block dmt_lane=$(SCAN_DIR)/lane/chains.txt,rtl/model/fakeregfile_64x64.v $(SCAN_LANE_NETLIST),scan_dsp_tb,$(SCAN_DSP_BENCH))
	@if [ "$$(cat $(SCAN_DIR)/lane/verdict $(SCAN_DIR)/dsp/verdict 2>/dev/null | tr '\n' ' ')" = "PASS PASS " ]; then \
	  echo "SCAN PASS"; else echo "SCAN FAIL"; exit 1; fi

# $(call scan_bad_case,fault,chain,words that the failing chain's report must hold)
# a copy of the lane netlist with one chain broken must fail on that chain only
define scan_bad_case
folder=$(SCAN_DIR)/bad/$(1); mkdir -p $$folder; \
python3 tb/scan/break_chain.py --netlist $(SCAN_BAD_NETLIST) --order $(SCAN_DIR)/bad/good/order.txt --chain $(2) \
  --fault $(1) --out $$folder/dmt_lane.v || exit 1; \
$(call scan_level,$$folder/run,$$folder/dmt_lane.v,dmt_lane,0:3,$(SCAN_LANE_RECORD),,,scan_lane_tb,$(SCAN_LANE_BENCH)); \
failed=$$(sed -n 's/^chain *\([0-9]*\): .*, FAIL$$/\1/p' $$folder/run/sim.log | tr '\n' ' '); \
passed=$$(grep -c '^chain .*, PASS$$' $$folder/run/sim.log); \
if [ "$$(cat $$folder/run/verdict)" = FAIL ] && grep -qx 'SCAN FAIL' $$folder/run/sim.log && [ "$$failed" = "$(2) " ] \
  && [ $$passed -eq 3 ] && grep -q '$(3)' $$folder/run/trace.log $$folder/run/sim.log; then \
  echo "$(1) on chain $(2): SCAN FAIL on chain $(2) only, as expected"; \
else echo "$(1) on chain $(2): chains '$$failed' failed and $$passed passed, expected chain $(2) alone to fail with '$(3)'"; \
  exit 1; fi
endef

scan-sim-bad: scan-cells $(SCAN_BAD_NETLIST)
	@mkdir -p $(SCAN_DIR)/bad/good
	@$(SCAN_TRACE) --netlist $(SCAN_BAD_NETLIST) --top dmt_lane --cells $(SCAN_CELLS) --chains 0:3 \
	  --record $(SCAN_LANE_RECORD) --out $(SCAN_DIR)/bad/good/chains.txt --order $(SCAN_DIR)/bad/good/order.txt \
	  > $(SCAN_DIR)/bad/good/trace.log 2>&1 || { tail -n 10 $(SCAN_DIR)/bad/good/trace.log; echo "the lane netlist does not trace"; exit 1; }
	@$(call scan_bad_case,swap,1,the stitch stage recorded)
	@$(call scan_bad_case,enable,2,bits wrong from bit)
