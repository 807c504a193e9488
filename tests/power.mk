# idle power against the full-rate load, on the netlists with the workload's activity

BUILD_DIR ?= build
LANE_DIR ?= $(BUILD_DIR)/lane
TOP_DIR ?= $(BUILD_DIR)/top
THREADS ?= 4
OPENROAD ?= openroad
STA ?= sta
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifndef SIM
include tools/tools.mk
endif

POWER_DIR ?= $(BUILD_DIR)/power
POWER_LIMIT_PCT ?= 15
POWER_MIN_ANNOTATED ?= 95
POWER_TIME_LIMIT ?= 1800
POWER_LANE_GHZ := 1.125
POWER_SDC := constraints/dmt_dsp.sdc
POWER_SCOPE := power_window.bench.dut

# the routed designs with their parasitics unless given; a design handed
# over as DEF gets its netlist written from it (POWER_ROUTED= for the placed
# ones, without parasitics)
POWER_ROUTED ?= 1
POWER_TOP_DEF ?= $(TOP_DIR)/placed.def
POWER_TOP_LEF ?= $(if $(TOP_LANE_LEF),$(TOP_LANE_LEF),$(TOP_DIR)/dmt_lane.lef)
POWER_TOP_WRITTEN := $(POWER_DIR)/written/dmt_dsp.v
POWER_LANE_DEF ?=
POWER_LANE_WRITTEN := $(POWER_DIR)/written/dmt_lane.v
ifneq ($(POWER_ROUTED),)
POWER_TOP_NETLIST ?= $(TOP_DIR)/final.v
POWER_TOP_SPEF ?= $(TOP_DIR)/final.spef
POWER_LANE_NETLIST ?= $(LANE_DIR)/dmt_lane.v
POWER_LANE_SPEF ?= $(TOP_LANE_SPEF)
endif
POWER_TOP_NETLIST ?= $(POWER_TOP_WRITTEN)
ifeq ($(POWER_LANE_DEF),)
POWER_LANE_NETLIST ?= $(LANE_DIR)/5_place.v
else
POWER_LANE_NETLIST ?= $(POWER_LANE_WRITTEN)
endif
POWER_LANE_SPEF ?=
POWER_TOP_SPEF ?=

.PHONY: FORCE idle-power idle-power-bad
FORCE:

# the activity runs take their command from the simulate_activity macro of
# tools/tools.mk and stop at once without it
define need_activity
	@$(if $(value simulate_activity),true,echo "tools/tools.mk defines no simulate_activity macro"; exit 1)
endef

# kit cell models, with renamed copies for the LVT and SLVT cells
POWER_KIT := $(PLATFORM_DIR)/verilog/stdcell
POWER_KIT_FILES := $(sort $(wildcard $(POWER_KIT)/asap7sc7p5t_*.v)) $(POWER_KIT)/empty.v
POWER_KIT_COPIES := $(foreach vt,L SL,$(patsubst $(POWER_KIT)/%,$(POWER_DIR)/cells/$(vt)/%,$(POWER_KIT_FILES)))

$(POWER_DIR)/cells/L/%.v: $(POWER_KIT)/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(POWER_DIR)/cells/SL/%.v: $(POWER_KIT)/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(call power_netlist,def,lane abstract or nothing)
define power_netlist
@mkdir -p $(dir $@)
@PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(if $(2),$(abspath $(2))) NETLIST_DEF=$(abspath $(1)) NETLIST_OUT=$(abspath $@) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) tb/scan/write_netlist.tcl > $(basename $@).log 2>&1 \
  || { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }
endef

$(POWER_TOP_WRITTEN): $(POWER_TOP_DEF) $(POWER_TOP_LEF) tb/scan/write_netlist.tcl
	$(call power_netlist,$(POWER_TOP_DEF),$(POWER_TOP_LEF))

$(POWER_LANE_WRITTEN): $(POWER_LANE_DEF) tb/scan/write_netlist.tcl
	$(call power_netlist,$(POWER_LANE_DEF),)

# Filler, tap and decap cells are dropped from the copies that are simulated
# and analysed. They hold no logic and no timing view, and the filled top has
# three million of them.
POWER_TOP_CELLS := $(POWER_DIR)/netlists/dmt_dsp.v
POWER_LANE_CELLS := $(POWER_DIR)/netlists/dmt_lane.v
POWER_PHYSICAL := '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$'

$(POWER_TOP_CELLS): $(POWER_TOP_NETLIST)
	@mkdir -p $(dir $@)
	@grep -Ev $(POWER_PHYSICAL) $< > $@ || { rm -f $@; exit 1; }

$(POWER_LANE_CELLS): $(POWER_LANE_NETLIST)
	@mkdir -p $(dir $@)
	@grep -Ev $(POWER_PHYSICAL) $< > $@ || { rm -f $@; exit 1; }

# the workload bench, unchanged, under a wrapper that ends the run on request;
# POWER_BENCH_DIR names a patched copy of the bench for a patched design
POWER_BENCH_DIR ?= tb
POWER_BENCH := $(addprefix $(POWER_BENCH_DIR)/,dmt_tb_pkg.sv dmt_loopback.sv dmt_dsp_tb.sv power/power_window.sv)
POWER_SOURCES := $(POWER_KIT_FILES) $(POWER_KIT_COPIES) rtl/model/fakeregfile_64x64.v \
  $(POWER_LANE_CELLS) $(POWER_TOP_CELLS) $(POWER_BENCH)
POWER_PLUSARGS := +test=workload +seed=1
POWER_RUN = timeout $(POWER_TIME_LIMIT) \
  $(call simulate_activity,$(POWER_DIR)/files.f,power_window,$(1),$(2),$(3),$(POWER_SCOPE),$(4))

$(POWER_DIR)/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(POWER_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the whole workload first, for its windows
$(POWER_DIR)/windows.txt: $(POWER_DIR)/files.f $(POWER_SOURCES) flow/power_report.py
	$(need_activity)
	@rm -f $@
	@start=$$(date +%s); \
	$(call POWER_RUN,$(POWER_PLUSARGS),$(POWER_DIR)/bench.log,,); status=$$?; \
	echo "workload on the netlists: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 || { tail -n 20 $(POWER_DIR)/bench.log; exit 1; }
	python3 flow/power_report.py windows --log $(POWER_DIR)/bench.log --out $@

# one run a window, side by side, each ending at the end of its window
$(POWER_DIR)/load.saif $(POWER_DIR)/idle.saif &: $(POWER_DIR)/windows.txt
	$(need_activity)
	@rm -f $(POWER_DIR)/load.saif $(POWER_DIR)/idle.saif
	@start=$$(date +%s); \
	load_end=$$(awk '$$1 == "load" {print $$3}' $<); load_ps=$$(awk '$$1 == "load" {print $$4}' $<); \
	idle_end=$$(awk '$$1 == "idle" {print $$3}' $<); idle_ps=$$(awk '$$1 == "idle" {print $$4}' $<); \
	( $(call POWER_RUN,$(POWER_PLUSARGS) +power_stop_ns=$$load_end,$(POWER_DIR)/load.log,$(POWER_DIR)/load.saif,$$load_ps) ) \
	  & \
	( $(call POWER_RUN,$(POWER_PLUSARGS) +power_stop_ns=$$idle_end,$(POWER_DIR)/idle.log,$(POWER_DIR)/idle.saif,$$idle_ps) ); \
	idle=$$?; wait $$!; load=$$?; \
	echo "window runs: $$(( $$(date +%s) - start )) s, exit $$load and $$idle"; \
	test $$load -eq 0 -a $$idle -eq 0 || { rm -f $(POWER_DIR)/load.saif $(POWER_DIR)/idle.saif; exit 1; }
	python3 flow/power_report.py window-run --log $(POWER_DIR)/load.log --windows $< --name load
	python3 flow/power_report.py window-run --log $(POWER_DIR)/idle.log --windows $< --name idle

$(POWER_DIR)/%_pins.saif $(POWER_DIR)/%_clocks.txt: $(POWER_DIR)/%.saif $(POWER_LANE_CELLS) $(POWER_TOP_CELLS) \
  flow/power_report.py
	python3 flow/power_report.py pins --saif $< --netlist $(POWER_TOP_CELLS) --netlist $(POWER_LANE_CELLS) \
	  --top dmt_dsp --scope $(POWER_SCOPE) --min-pct $(POWER_MIN_ANNOTATED) --out $(POWER_DIR)/$*_pins.saif \
	  --clocks $(POWER_DIR)/$*_clocks.txt

# power of both windows, side by side, at the typical corner
POWER_ANALYSIS = PLATFORM_DIR=$(PLATFORM_DIR) \
  POWER_LANE_NETLIST=$(POWER_LANE_CELLS) POWER_TOP_NETLIST=$(POWER_TOP_CELLS) POWER_SDC=$(POWER_SDC) \
  POWER_LANE_SPEF=$(POWER_LANE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
  POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_SAIF=$(POWER_DIR)/$(1)_pins.saif POWER_RESULT=$(POWER_DIR)/$(1).txt \
  timeout $(POWER_TIME_LIMIT) $(STA) -no_init -no_splash -threads 2 -exit flow/power_report.tcl \
  > $(POWER_DIR)/$(1).sta.log 2>&1

$(POWER_DIR)/load.txt $(POWER_DIR)/idle.txt &: $(POWER_DIR)/load_pins.saif $(POWER_DIR)/idle_pins.saif \
  $(POWER_LANE_SPEF) $(POWER_TOP_SPEF) $(POWER_SDC) flow/power_report.tcl
	@rm -f $(POWER_DIR)/load.txt $(POWER_DIR)/idle.txt
	@start=$$(date +%s); \
	( $(call POWER_ANALYSIS,load) ) & \
	( $(call POWER_ANALYSIS,idle) ); idle=$$?; wait $$!; load=$$?; \
	echo "power analysis: $$(( $$(date +%s) - start )) s, exit $$load and $$idle"; \
	grep -h "^FAIL" $(POWER_DIR)/load.sta.log $(POWER_DIR)/idle.sta.log; \
	test $$load -eq 0 -a $$idle -eq 0 || { tail -n 5 $(POWER_DIR)/load.sta.log $(POWER_DIR)/idle.sta.log; \
	  rm -f $(POWER_DIR)/load.txt $(POWER_DIR)/idle.txt; exit 1; }

POWER_RESULTS := $(foreach window,load idle,$(POWER_DIR)/$(window).txt $(POWER_DIR)/$(window)_clocks.txt)
POWER_VERDICT = python3 flow/power_report.py verdict --lane-ghz $(POWER_LANE_GHZ) --min-annotated $(POWER_MIN_ANNOTATED) \
  --load $(POWER_DIR)/load.txt --load-clocks $(POWER_DIR)/load_clocks.txt

idle-power: $(POWER_RESULTS)
	@$(POWER_VERDICT) --idle $(POWER_DIR)/idle.txt --idle-clocks $(POWER_DIR)/idle_clocks.txt \
	  --limit $(POWER_LIMIT_PCT) --out $(POWER_DIR)/power.txt

# the verdict must fail the load window given as the idle one, on the running
# lane clocks and on the ratio, and a limit of 0% on the ratio alone
POWER_BAD := $(POWER_DIR)/bad

idle-power-bad: $(POWER_RESULTS)
	@mkdir -p $(POWER_BAD)
	@$(POWER_VERDICT) --idle $(POWER_DIR)/load.txt --idle-clocks $(POWER_DIR)/load_clocks.txt \
	  --limit $(POWER_LIMIT_PCT) --out $(POWER_BAD)/not_gated.txt > /dev/null; status=$$?; \
	grep "^FAIL" $(POWER_BAD)/not_gated.txt | sed -n '1p;$$p'; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  idle: the clock of u_lane_0 runs' $(POWER_BAD)/not_gated.txt \
	  && grep -q '^FAIL  idle power .* over ' $(POWER_BAD)/not_gated.txt; then \
	  echo "load window as the idle one: IDLE POWER FAIL, as expected"; \
	else echo "load window as the idle one: the verdict did not fail on the clocks and the ratio (exit $$status)"; \
	  exit 1; fi
	@$(POWER_VERDICT) --idle $(POWER_DIR)/idle.txt --idle-clocks $(POWER_DIR)/idle_clocks.txt \
	  --limit 0 --out $(POWER_BAD)/limit.txt > /dev/null; status=$$?; \
	grep "^FAIL" $(POWER_BAD)/limit.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(POWER_BAD)/limit.txt) -eq 1 ] \
	  && grep -q '^FAIL  idle power .* over 0%' $(POWER_BAD)/limit.txt; then \
	  echo "limit of 0%: IDLE POWER FAIL, as expected"; \
	else echo "limit of 0%: the verdict did not fail on the ratio alone (exit $$status)"; exit 1; fi
