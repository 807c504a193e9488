# simulation checks

BUILD_DIR ?= build
THREADS ?= 4
COMMON_RTL ?= rtl/common/dmt_pkg.sv $(filter-out rtl/common/dmt_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ifndef SIM
include tools/tools.mk
endif

VERILATOR ?= verilator
SIM_TIME_LIMIT ?= 900

.PHONY: FORCE switch-sim switch-sim-verilator switch-sim-4state switch-sim-fault xreset-sim xreset-sim-fault
FORCE:

# kit cells that the RTL instantiates by name
SIM_CELLS ?= tb/switch/ICGx2_ASAP7_75t_SL.v tb/switch/OR3x2_ASAP7_75t_SL.v
SIM_MODELS ?= rtl/model/fakeregfile_64x64.v

# $(call write_list,files): the file list, rewritten only when it changes
define write_list
	@mkdir -p $(dir $@)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the four-state runs take their command from the simulate macro of
# tools/tools.mk and stop at once without it
define need_simulate
	@$(if $(value simulate),true,echo "tools/tools.mk defines no simulate macro"; exit 1)
endef

# $(call verdict,word,log,exit status variable): the run passes with exit 0 and WORD PASS in its log
define verdict
if [ $$$(3) -eq 0 ] && grep -qx '$(1) PASS' $(2) && ! grep -qx '$(1) FAIL' $(2); then \
  echo "$(2): $(1) PASS"; else echo "$(2): $(1) FAIL (exit $$$(3))"; failed=1; fi
endef

# lane clock switches

SWITCH_DIR ?= $(BUILD_DIR)/switch
SWITCH_SEEDS ?= 1 2 3
SWITCH_PLUSARGS ?=
SWITCH_TOP ?= switch_tb
SWITCH_DUT ?= $(TOP_RTL) $(SIM_MODELS) $(SIM_CELLS)
SWITCH_BENCH := tb/switch/switch_pkg.sv tb/switch/clock_meter.sv tb/switch/switch_tb.sv
SWITCH_VERILATOR_FLAGS ?= -Wno-fatal -Wno-LATCH -Wno-ZERODLY

# SWITCH_FAULT=interlock swaps in a lane_clock whose pll legs open without
# waiting for the other leg to close
SWITCH_FAULT ?=
SWITCH_FAULT_COPY := $(SWITCH_DIR)/fault/lane_clock.sv
SWITCH_FAULT_SOURCES := $(subst rtl/top/lane_clock.sv,$(SWITCH_FAULT_COPY),$(SWITCH_DUT)) $(SWITCH_BENCH)
SWITCH_FAULT_LIST := $(SWITCH_DIR)/interlock/files.f

ifeq ($(SWITCH_FAULT),interlock)
SWITCH_RUN_DIR := $(SWITCH_DIR)/interlock
SWITCH_SOURCES := $(SWITCH_FAULT_SOURCES)
else ifeq ($(SWITCH_FAULT),)
SWITCH_RUN_DIR := $(SWITCH_DIR)/design
SWITCH_SOURCES := $(SWITCH_DUT) $(SWITCH_BENCH)
else
$(error SWITCH_FAULT takes interlock or nothing)
endif
SWITCH_LIST := $(SWITCH_RUN_DIR)/files.f
SWITCH_BIN := $(SWITCH_RUN_DIR)/verilator/V$(SWITCH_TOP)

$(SWITCH_FAULT_COPY): rtl/top/lane_clock.sv
	@mkdir -p $(dir $@)
	sed -e 's/ & ~other_a;/;/' -e 's/ & ~other_b;/;/' $< > $@
	@if grep -q '~other_[ab];' $@ || cmp -s $< $@; then echo "$@: interlock still in place"; exit 1; fi

$(SWITCH_DIR)/design/files.f: FORCE
	$(call write_list,$(SWITCH_DUT) $(SWITCH_BENCH))

$(SWITCH_FAULT_LIST): $(SWITCH_FAULT_COPY) FORCE
	$(call write_list,$(SWITCH_FAULT_SOURCES))

$(SWITCH_BIN): $(SWITCH_LIST) $(SWITCH_SOURCES)
	@mkdir -p $(dir $@)
	@echo "verilating $(SWITCH_TOP) from $(SWITCH_LIST)"
	@$(VERILATOR) --binary --timing -j $(THREADS) --top-module $(SWITCH_TOP) --timescale 1ns/1ps \
	  $(SWITCH_VERILATOR_FLAGS) -Mdir $(dir $@) -o $(notdir $@) -f $(SWITCH_LIST) > $(dir $@)build.log 2>&1 \
	  || { tail -n 20 $(dir $@)build.log; exit 1; }

define switch_verilator_runs
for seed in $(SWITCH_SEEDS); do \
  log=$(SWITCH_RUN_DIR)/verilator/seed$$seed.log; start=$$(date +%s); \
  timeout $(SIM_TIME_LIMIT) $(SWITCH_BIN) +seed=$$seed $(SWITCH_PLUSARGS) > $$log 2>&1; code=$$?; \
  sed -n '/^seed /,/^SWITCH /p' $$log; echo "Verilator, seed $$seed: $$(( $$(date +%s) - start )) s"; \
  $(call verdict,SWITCH,$$log,code); \
done
endef

define switch_4state_runs
for seed in $(SWITCH_SEEDS); do \
  log=$(SWITCH_RUN_DIR)/4state/seed$$seed.log; start=$$(date +%s); mkdir -p $(SWITCH_RUN_DIR)/4state; \
  timeout $(SIM_TIME_LIMIT) $(call simulate,$(SWITCH_LIST),$(SWITCH_TOP),+seed=$$seed $(SWITCH_PLUSARGS),$$log); \
  code=$$?; sed -n '/^seed /,/^SWITCH /p' $$log; echo "four-state, seed $$seed: $$(( $$(date +%s) - start )) s"; \
  $(call verdict,SWITCH,$$log,code); \
done
endef

switch-sim-verilator: $(SWITCH_BIN)
	@failed=0; $(switch_verilator_runs); \
	if [ $$failed -eq 0 ]; then echo "SWITCH PASS"; else echo "SWITCH FAIL"; exit 1; fi

switch-sim-4state: $(SWITCH_LIST)
	$(need_simulate)
	@failed=0; $(switch_4state_runs); \
	if [ $$failed -eq 0 ]; then echo "SWITCH PASS"; else echo "SWITCH FAIL"; exit 1; fi

switch-sim: $(SWITCH_BIN) $(SWITCH_LIST)
	$(need_simulate)
	@failed=0; $(switch_verilator_runs); $(switch_4state_runs); \
	if [ $$failed -eq 0 ]; then echo "SWITCH PASS"; else echo "SWITCH FAIL"; exit 1; fi

# the bench must reject the lane_clock without its interlock
switch-sim-fault: $(SWITCH_FAULT_LIST)
	$(need_simulate)
	@mkdir -p $(SWITCH_DIR)/interlock/4state
	@log=$(SWITCH_DIR)/interlock/4state/check.log; \
	timeout $(SIM_TIME_LIMIT) $(call simulate,$(SWITCH_FAULT_LIST),$(SWITCH_TOP),+seed=1,$$log); code=$$?; \
	grep 'under 444 ps' $$log | head -n 3; tail -n 12 $$log | sed -n '/^shortest phase/,/^SWITCH /p'; \
	if [ $$code -ne 0 ] && grep -qx 'SWITCH FAIL' $$log && grep -q 'under 444 ps' $$log; then \
	  echo "interlock removed: SWITCH FAIL, as expected"; \
	else echo "interlock removed: the bench did not fail on short phases (exit $$code)"; exit 1; fi

# outputs known after reset, in four states from X

XRESET_DIR ?= $(BUILD_DIR)/xreset
XRESET_TOP ?= xreset_tb
XRESET_DUT ?= $(TOP_RTL) $(SIM_MODELS) $(SIM_CELLS)
XRESET_BENCH := tb/xreset/xreset_lane.sv tb/xreset/xreset_dsp.sv tb/xreset/xreset_tb.sv

# XRESET_FAULT=rate_sel swaps in a lane_ctrl that leaves rate_sel out of its reset
XRESET_FAULT ?=
XRESET_FAULT_COPY := $(XRESET_DIR)/fault/lane_ctrl.sv
XRESET_FAULT_LIST := $(XRESET_DIR)/rate_sel/files.f
XRESET_FAULT_SOURCES := $(subst rtl/lane/lane_ctrl.sv,$(XRESET_FAULT_COPY),$(XRESET_DUT)) $(XRESET_BENCH)

ifeq ($(XRESET_FAULT),rate_sel)
XRESET_LIST := $(XRESET_FAULT_LIST)
else ifeq ($(XRESET_FAULT),)
XRESET_LIST := $(XRESET_DIR)/design/files.f
else
$(error XRESET_FAULT takes rate_sel or nothing)
endif

$(XRESET_FAULT_COPY): rtl/lane/lane_ctrl.sv
	@mkdir -p $(dir $@)
	sed -e '/^ *rate_sel <= 1.b0;$$/d' $< > $@
	@if cmp -s $< $@; then echo "$@: reset of rate_sel still in place"; exit 1; fi

$(XRESET_DIR)/design/files.f: FORCE
	$(call write_list,$(XRESET_DUT) $(XRESET_BENCH))

$(XRESET_FAULT_LIST): $(XRESET_FAULT_COPY) FORCE
	$(call write_list,$(XRESET_FAULT_SOURCES))

xreset-sim: $(XRESET_LIST)
	$(need_simulate)
	@log=$(dir $(XRESET_LIST))run.log; start=$$(date +%s); failed=0; \
	timeout $(SIM_TIME_LIMIT) $(call simulate,$(XRESET_LIST),$(XRESET_TOP),,$$log); code=$$?; \
	grep -E '^[0-9.]+ ns: |^dmt_lane: |^XRESET ' $$log; echo "four-state: $$(( $$(date +%s) - start )) s"; \
	$(call verdict,XRESET,$$log,code); \
	if [ $$failed -eq 0 ]; then echo "XRESET PASS"; else echo "XRESET FAIL"; exit 1; fi

# the bench must see rate_sel unknown when its reset is taken out
xreset-sim-fault: $(XRESET_FAULT_LIST)
	$(need_simulate)
	@log=$(XRESET_DIR)/rate_sel/check.log; \
	timeout $(SIM_TIME_LIMIT) $(call simulate,$(XRESET_FAULT_LIST),$(XRESET_TOP),,$$log); code=$$?; \
	grep -E '^[0-9.]+ ns: |^dmt_lane: |^XRESET ' $$log; \
	if [ $$code -ne 0 ] && grep -qx 'XRESET FAIL' $$log && grep -q 'dmt_lane: first unknown output is rate_sel' $$log; then \
	  echo "rate_sel reset removed: XRESET FAIL, as expected"; \
	else echo "rate_sel reset removed: the bench did not see rate_sel unknown (exit $$code)"; exit 1; fi

# lane clock switches on the routed netlists

# The netlists run without delays, so the meters see the logical phases at
# each lane's lane_clk pin and the delays of the clock trees are not simulated.
# Every cell's state table starts at 0 (simulate_activity without an activity
# file), because from X no pll leg ever opens, as rate_sel stays unknown until
# a lane clock runs.

TOP_DIR ?= $(BUILD_DIR)/top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SWITCH_ROUTED_DIR ?= $(BUILD_DIR)/switch_routed
SWITCH_ROUTED_NETLIST ?= $(TOP_DIR)/final.v
SWITCH_ROUTED_LANE ?= $(TOP_DIR)/flat/dmt_lane.v

.PHONY: switch-sim-routed switch-sim-routed-fault

SIGNOFF_CHECKS += switch-sim-routed

# the kit models only its RVT cells, so the LVT and SLVT cells get renamed
# copies, without the UDPs that the RVT files already define
SWITCH_ROUTED_KIT := $(PLATFORM_DIR)/verilog/stdcell
SWITCH_ROUTED_KIT_FILES := $(sort $(wildcard $(SWITCH_ROUTED_KIT)/asap7sc7p5t_*.v)) $(SWITCH_ROUTED_KIT)/empty.v
SWITCH_ROUTED_KIT_COPIES := $(foreach vt,L SL,$(patsubst $(SWITCH_ROUTED_KIT)/%,$(SWITCH_ROUTED_DIR)/cells/$(vt)/%,$(SWITCH_ROUTED_KIT_FILES)))
SWITCH_ROUTED_CELLS := $(SWITCH_ROUTED_KIT_FILES) $(SWITCH_ROUTED_KIT_COPIES)

$(SWITCH_ROUTED_DIR)/cells/L/%.v: $(SWITCH_ROUTED_KIT)/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SWITCH_ROUTED_DIR)/cells/SL/%.v: $(SWITCH_ROUTED_KIT)/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SWITCH_ROUTED_DUT = $(SWITCH_ROUTED_CELLS) $(SIM_MODELS) $(SWITCH_ROUTED_LANE)
SWITCH_ROUTED_LIST := $(SWITCH_ROUTED_DIR)/design/files.f
SWITCH_ROUTED_FAULT_LIST := $(SWITCH_ROUTED_DIR)/fault/files.f

# the fault copy holds the pll_b gate of lane 0 open through its test enable,
# so that both plls reach that lane's clock pin together
SWITCH_ROUTED_FAULT_NETLIST := $(SWITCH_ROUTED_DIR)/fault/dmt_dsp.v

$(SWITCH_ROUTED_FAULT_NETLIST): $(SWITCH_ROUTED_NETLIST)
	@mkdir -p $(dir $@)
	sed -e '/^ ICGx2_ASAP7_75t_[A-Z]* \\u_port_0\.u_lane_clock\.u_gate_b\.u_icg  (/,/;$$/s/\.SE([^)]*)/.SE(1'"'"'b1)/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^[<>]')" != 2 ]; then echo "$@: not exactly one pin changed"; rm -f $@; exit 1; fi

$(SWITCH_ROUTED_LIST): $(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_NETLIST) FORCE
	@test -n "$(wildcard $(SWITCH_ROUTED_KIT)/asap7sc7p5t_*.v)" || { echo "no cell models in $(SWITCH_ROUTED_KIT)"; exit 1; }
	$(call write_list,$(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_NETLIST) $(SWITCH_BENCH))

$(SWITCH_ROUTED_FAULT_LIST): $(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_FAULT_NETLIST) FORCE
	@test -n "$(wildcard $(SWITCH_ROUTED_KIT)/asap7sc7p5t_*.v)" || { echo "no cell models in $(SWITCH_ROUTED_KIT)"; exit 1; }
	$(call write_list,$(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_FAULT_NETLIST) $(SWITCH_BENCH))

define need_simulate_activity
	@$(if $(value simulate_activity),true,echo "tools/tools.mk defines no simulate_activity macro"; exit 1)
endef

# the same seeds and verdict as the RTL runs
switch-sim-routed: $(SWITCH_ROUTED_LIST)
	$(need_simulate_activity)
	@failed=0; mkdir -p $(SWITCH_ROUTED_DIR)/design/4state; \
	for seed in $(SWITCH_SEEDS); do \
	  log=$(SWITCH_ROUTED_DIR)/design/4state/seed$$seed.log; start=$$(date +%s); \
	  timeout $(SIM_TIME_LIMIT) $(call simulate_activity,$(SWITCH_ROUTED_LIST),$(SWITCH_TOP),+seed=$$seed $(SWITCH_PLUSARGS),$$log); \
	  code=$$?; sed -n '/^seed /,/^SWITCH /p' $$log; echo "routed, seed $$seed: $$(( $$(date +%s) - start )) s"; \
	  $(call verdict,SWITCH,$$log,code); \
	done; \
	if [ $$failed -eq 0 ]; then echo "SWITCH PASS"; else echo "SWITCH FAIL"; exit 1; fi

# the bench must reject the routed top with one pll gate held open
switch-sim-routed-fault: $(SWITCH_ROUTED_FAULT_LIST)
	$(need_simulate_activity)
	@mkdir -p $(SWITCH_ROUTED_DIR)/fault/4state
	@log=$(SWITCH_ROUTED_DIR)/fault/4state/check.log; \
	timeout $(SIM_TIME_LIMIT) $(call simulate_activity,$(SWITCH_ROUTED_FAULT_LIST),$(SWITCH_TOP),+seed=1,$$log); code=$$?; \
	grep 'under 444 ps' $$log | head -n 3; tail -n 12 $$log | sed -n '/^shortest phase/,/^SWITCH /p'; \
	if [ $$code -ne 0 ] && grep -qx 'SWITCH FAIL' $$log && grep -q 'lane 0 clock: .* under 444 ps' $$log \
	  && ! grep -q 'lane [1-7] clock: ' $$log; then \
	  echo "lane 0 pll_b gate held open: SWITCH FAIL on lane 0, as expected"; \
	else echo "lane 0 pll_b gate held open: the bench did not fail on lane 0 alone (exit $$code)"; exit 1; fi
