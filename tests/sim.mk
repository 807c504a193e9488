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

# the bench models each lane's PHY once the top has the rate ports
switch_defines = $(if $(filter %/phy_rate_ctrl.sv,$(1)),+define+SWITCH_PHY_RATE)
netlist_defines = +define+SWITCH_NETLIST $(if $(shell grep -l -m 1 phy_rate_ack_0 $(1) 2>/dev/null),+define+SWITCH_PHY_RATE)

# SWITCH_FAULT=interlock swaps in a lane_clock whose pll legs open without
# waiting for the other leg to close
SWITCH_FAULT ?=
SWITCH_FAULT_COPY := $(SWITCH_DIR)/fault/lane_clock.sv
SWITCH_FAULT_SOURCES := $(patsubst %rtl/top/lane_clock.sv,$(SWITCH_FAULT_COPY),$(SWITCH_DUT)) $(SWITCH_BENCH)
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

$(SWITCH_FAULT_COPY): $(filter %rtl/top/lane_clock.sv,$(SWITCH_DUT))
	@mkdir -p $(dir $@)
	sed -e 's/ & ~other_a;/;/' -e 's/ & ~other_b;/;/' $< > $@
	@if grep -q '~other_[ab];' $@ || cmp -s $< $@; then echo "$@: interlock still in place"; exit 1; fi

$(SWITCH_DIR)/design/files.f: FORCE
	$(call write_list,$(call switch_defines,$(SWITCH_DUT)) $(SWITCH_DUT) $(SWITCH_BENCH))

$(SWITCH_FAULT_LIST): $(SWITCH_FAULT_COPY) FORCE
	$(call write_list,$(call switch_defines,$(SWITCH_DUT)) $(SWITCH_FAULT_SOURCES))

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
XRESET_FAULT_SOURCES := $(patsubst %rtl/lane/lane_ctrl.sv,$(XRESET_FAULT_COPY),$(XRESET_DUT)) $(XRESET_BENCH)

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

# the top's bench at WIDTH 12

# The sign-off command builds the bench at the default width, so the tests
# that need another width run here. The DAC checks compare the lanes with the
# model's vectors of WIDTH 12, written into the run folder, so a build that
# is not at WIDTH 12 fails at its first training symbol.

.PHONY: bench-width12

WIDTH12_DIR ?= $(BUILD_DIR)/width12
WIDTH12_TESTS ?= idle_66_bits
WIDTH12_SEED ?= 16
WIDTH12_LIST := $(WIDTH12_DIR)/files.f
WIDTH12_CASES := $(WIDTH12_DIR)/cases
WIDTH12_BENCH := tb/dmt_tb_pkg.sv tb/dmt_loopback.sv tb/dmt_dsp_tb.sv

$(WIDTH12_LIST): FORCE
	$(call write_list,+define+DMT_WIDTH=12 $(TOP_RTL) $(SIM_MODELS) $(SIM_CELLS) $(WIDTH12_BENCH))

$(WIDTH12_CASES)/training_dac_q0.hex: model/gen_cases.py model/dmt_model.py
	python3 model/gen_cases.py --width 12 --out $(WIDTH12_CASES)
	python3 model/gen_cases.py --width 12 --out $(WIDTH12_CASES) --mark

bench-width12: $(WIDTH12_LIST) $(WIDTH12_CASES)/training_dac_q0.hex
	$(need_simulate)
	@log=$(WIDTH12_DIR)/run.log; start=$$(date +%s); failed=0; \
	timeout $(SIM_TIME_LIMIT) $(call simulate,$(WIDTH12_LIST),dmt_dsp_tb,+test=$(WIDTH12_TESTS) +seed=$(WIDTH12_SEED) +cases=$(WIDTH12_CASES),$$log); \
	code=$$?; grep -E '^(ERROR|lane [0-9] restarted|test |BENCH )' $$log; echo "four-state at WIDTH 12: $$(( $$(date +%s) - start )) s"; \
	$(call verdict,BENCH,$$log,code); \
	if [ $$failed -eq 0 ]; then echo "WIDTH 12 PASS"; else echo "WIDTH 12 FAIL"; exit 1; fi

CI_CHECKS += bench-width12
SIGNOFF_CHECKS += bench-width12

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

define hold_gate_open
	@mkdir -p $(dir $@)
	sed -e '/^ ICGx2_ASAP7_75t_[A-Z]* \\u_port_0\.u_lane_clock\.u_gate_b\.u_icg  (/,/;$$/s/\.SE([^)]*)/.SE(1'"'"'b1)/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^[<>]')" != 2 ]; then echo "$@: not exactly one pin changed"; rm -f $@; exit 1; fi
endef

$(SWITCH_ROUTED_FAULT_NETLIST): $(SWITCH_ROUTED_NETLIST)
	$(hold_gate_open)

$(SWITCH_ROUTED_LIST): $(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_NETLIST) FORCE
	@test -n "$(wildcard $(SWITCH_ROUTED_KIT)/asap7sc7p5t_*.v)" || { echo "no cell models in $(SWITCH_ROUTED_KIT)"; exit 1; }
	$(call write_list,$(call netlist_defines,$(SWITCH_ROUTED_NETLIST)) $(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_NETLIST) $(SWITCH_BENCH))

$(SWITCH_ROUTED_FAULT_LIST): $(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_FAULT_NETLIST) FORCE
	@test -n "$(wildcard $(SWITCH_ROUTED_KIT)/asap7sc7p5t_*.v)" || { echo "no cell models in $(SWITCH_ROUTED_KIT)"; exit 1; }
	$(call write_list,$(call netlist_defines,$(SWITCH_ROUTED_FAULT_NETLIST)) $(SWITCH_ROUTED_DUT) $(SWITCH_ROUTED_FAULT_NETLIST) $(SWITCH_BENCH))

define need_simulate_activity
	@$(if $(value simulate_activity),true,echo "tools/tools.mk defines no simulate_activity macro"; exit 1)
endef

# The same seeds and verdict as the RTL runs, one seed a make job, so that
# make -j runs them side by side. With the lanes carrying traffic in their
# loops from about 0.4 us on, the routed netlists simulate about 12 ns a second
# in the four-state simulator (each lane's equalizer, FFT and IFFT toggle every
# cycle), so a seed's 85 to 92 us take about two hours and the time limit is
# SWITCH_ROUTED_TIME_LIMIT. Each run writes the toggles of the top as SAIF
# (activity.saif), which gives the nets that toggle most; in runs of the first
# 2 us the simulator ran about twice as fast with that record as without it.
SWITCH_ROUTED_TIME_LIMIT ?= 10800
SWITCH_ROUTED_RUNS := $(foreach seed,$(SWITCH_SEEDS),switch-sim-routed-seed-$(seed))
.PHONY: $(SWITCH_ROUTED_RUNS)

$(SWITCH_ROUTED_RUNS): switch-sim-routed-seed-%: $(SWITCH_ROUTED_LIST)
	$(need_simulate_activity)
	@dir=$(SWITCH_ROUTED_DIR)/design/4state; mkdir -p $$dir; log=$$dir/seed$*.log; rm -f $$log $$dir/seed$*.verdict; start=$$(date +%s); \
	timeout $(SWITCH_ROUTED_TIME_LIMIT) $(call simulate_activity,$(SWITCH_ROUTED_LIST),$(SWITCH_TOP),+seed=$* $(SWITCH_PLUSARGS),$$log,$$dir/seed$*.saif,$(SWITCH_TOP).dut,0); \
	code=$$?; failed=0; $(call verdict,SWITCH,$$log,code) > $$dir/seed$*.verdict; \
	echo "routed, seed $*: $$(( $$(date +%s) - start )) s (limit $(SWITCH_ROUTED_TIME_LIMIT) s)" >> $$dir/seed$*.verdict

switch-sim-routed: $(SWITCH_ROUTED_RUNS)
	@failed=0; dir=$(SWITCH_ROUTED_DIR)/design/4state; \
	for seed in $(SWITCH_SEEDS); do \
	  log=$$dir/seed$$seed.log; sed -n '/^seed /,/^SWITCH /p' $$log; \
	  if [ -f $$dir/seed$$seed.verdict ]; then cat $$dir/seed$$seed.verdict; else echo "$$log: no verdict"; failed=1; fi; \
	  grep -q ': SWITCH PASS$$' $$dir/seed$$seed.verdict 2>/dev/null || failed=1; \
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
	  && ! grep -q 'error: lane [1-7] ' $$log; then \
	  echo "lane 0 pll_b gate held open: SWITCH FAIL on lane 0, as expected"; \
	else echo "lane 0 pll_b gate held open: the bench did not fail on lane 0 alone (exit $$code)"; exit 1; fi

# lane clock switches on the routed netlists with their delays

# Each corner's run takes the netlists and SDF files of make views, the top's
# at dut and the lane's at every lane instance: the late delays at SS and the
# early ones at FF. The top's SDF times each lane by its Liberty view, and
# those cells are taken out, since the lanes run as netlists with delays of
# their own; the top's wires into the lane pins (at most 8 ps at SS) are then
# left without delay.
#
# The trees shorten one phase of every pll pulse at the pins (to 409 ps at
# lane_clk and 398 ps at the SRAM pins at SS), so a phase may come within
# SWITCH_SDF_ALLOWANCE of 444 ps, the rate check takes that tolerance, and
# every phase must be at least the shortest steady phase of its own pin.
#
# The delayed netlists simulate about 11 ns a second, so the runs take the
# scripted events with one switch round, one phy reset and one test mode visit
# (about 27 us), and the time limit is raised to fit them.

VIEWS_DIR ?= $(BUILD_DIR)/views
SWITCH_SDF_DIR ?= $(BUILD_DIR)/switch_sdf
SWITCH_SDF_VIEWS ?= $(VIEWS_DIR)
SWITCH_SDF_CORNERS ?= SS FF
SWITCH_SDF_SEED ?= 1
SWITCH_SDF_ALLOWANCE ?= 60
SWITCH_SDF_TIME_LIMIT ?= 5400
SWITCH_SDF_TOP = $(SWITCH_SDF_VIEWS)/dmt_dsp/dmt_dsp
SWITCH_SDF_LANE = $(SWITCH_SDF_VIEWS)/dmt_lane/dmt_lane
SWITCH_SDF_FAULT_NETLIST := $(SWITCH_SDF_DIR)/fault/dmt_dsp.v

# A switch that takes its rate from the lane's rate_sel flop (the RTL before
# phy_rate_ctrl) never opens a leg when that flop starts unknown, which it does
# with delays, so the bench then holds rate_sel at 0 until the first lane reset.
switch_sdf_plusargs = +seed=$(SWITCH_SDF_SEED) +rounds=1 +phy_pulses=1 +test_visits=1 \
  +pin_allowance_ps=$(SWITCH_SDF_ALLOWANCE) $(if $(shell grep -l -m 1 phy_rate_ack_0 $(1) 2>/dev/null),,+rate_start) \
  $(SWITCH_PLUSARGS)
switch_sdf_delays = $(if $(filter FF,$(1)),min,max)
switch_sdf_files = switch_tb.dut=$(SWITCH_SDF_DIR)/$(1)/dmt_dsp.sdf \
  $(foreach lane,0 1 2 3 4 5 6 7,switch_tb.dut.u_lane_$(lane)=$(SWITCH_SDF_LANE)_$(1).sdf)

.PHONY: switch-sim-sdf switch-sim-sdf-fault
.PRECIOUS: $(SWITCH_SDF_DIR)/%/dmt_dsp.sdf $(SWITCH_SDF_DIR)/%/lane_wires

$(SWITCH_SDF_DIR)/%/dmt_dsp.sdf: $(SWITCH_SDF_TOP)_%.sdf
	@mkdir -p $(dir $@)
	@awk '/^ \(CELL$$/ { cell = $$0; getline; if ($$0 ~ /CELLTYPE "dmt_lane"/) { skip = 1; dropped++ } else { print cell } } \
	  skip && /^ \)$$/ { skip = 0; next } !skip { print } END { print dropped > "$@.lanes" }' $< > $@
	@test "$$(cat $@.lanes)" = 8 || { echo "$@: $$(cat $@.lanes) lane cells taken out, not 8"; rm -f $@; exit 1; }

$(SWITCH_SDF_DIR)/%/lane_wires: $(SWITCH_SDF_DIR)/%/dmt_dsp.sdf
	@grep -c '^ *(INTERCONNECT [^ ]* u_lane_[0-7]\.' $< > $@ || { echo "$<: no wires into the lane pins"; exit 1; }

$(SWITCH_SDF_FAULT_NETLIST): $(SWITCH_SDF_TOP).v
	$(hold_gate_open)

$(SWITCH_SDF_DIR)/design/files.f: $(SWITCH_ROUTED_CELLS) $(SWITCH_SDF_TOP).v $(SWITCH_SDF_LANE).v FORCE
	$(call write_list,$(call netlist_defines,$(SWITCH_SDF_TOP).v) $(SWITCH_ROUTED_CELLS) $(SIM_MODELS) \
	  $(SWITCH_SDF_LANE).v $(SWITCH_SDF_TOP).v $(SWITCH_BENCH))

$(SWITCH_SDF_DIR)/fault/files.f: $(SWITCH_ROUTED_CELLS) $(SWITCH_SDF_FAULT_NETLIST) $(SWITCH_SDF_LANE).v FORCE
	$(call write_list,$(call netlist_defines,$(SWITCH_SDF_FAULT_NETLIST)) $(SWITCH_ROUTED_CELLS) $(SIM_MODELS) \
	  $(SWITCH_SDF_LANE).v $(SWITCH_SDF_FAULT_NETLIST) $(SWITCH_BENCH))

define need_simulate_annotated
	@$(if $(and $(value simulate_annotated),$(value annotation_counts),$(value timing_violations)),true,\
	  echo "tools/tools.mk defines no simulate_annotated, annotation_counts or timing_violations macro"; exit 1)
endef

# $(call switch_sdf_run,corner,file list,run folder): one delayed run and its verdict. Every SDF
# file must match all its cells, the lanes' with every wire, the top's with all but its wires
# into the lane pins. Timing check violations are listed, those of the first 40 ns (the start
# from unknown nets) apart.
define switch_sdf_run
log=$(3)/run.log; start=$$(date +%s); mkdir -p $(3); \
timeout $(SWITCH_SDF_TIME_LIMIT) $(call simulate_annotated,$(2),$(SWITCH_TOP),$(call switch_sdf_plusargs,$(SWITCH_SDF_TOP).v),$$log,$(call switch_sdf_files,$(1)),$(call switch_sdf_delays,$(1)),$(3)/checks.txt); \
code=$$?; sed -n '/^seed /,/^SWITCH /p' $$log; echo "$(1), $(call switch_sdf_delays,$(1)) delays: $$(( $$(date +%s) - start )) s"; \
$(call annotation_counts,$$log) > $(3)/annotation.txt; \
wires=$$(cat $(SWITCH_SDF_DIR)/$(1)/lane_wires); \
awk -v wires=$$wires '{ files++; if ($$2 != $$3) bad = bad " " $$1 " matched " $$2 " of " $$3 " cells"; \
  if (files == 1 && $$4 != wires) bad = bad " " $$1 " left " $$4 " wires, not " wires; \
  if (files > 1 && $$4 != 0) bad = bad " " $$1 " left " $$4 " wires" } \
  END { if (files != 9) bad = bad " " files " SDF files annotated, not 9"; \
  if (bad != "") { print "annotation:" bad; exit 1 } print "annotation: 9 SDF files, every cell matched" }' \
  $(3)/annotation.txt || failed=1; \
$(call timing_violations,$(3)/checks.txt) | awk '{ if ($$1 < 40000) early++; else { late++; print "timing check:", $$0 } } \
  END { printf "timing checks: %d violations in the first 40 ns, %d after\n", early, late }' | tail -n 20
endef

# one target a corner, so that make -j 2 runs both corners side by side
# The delayed runs hold every phase at a pin to that pin's steady phase less
# 2 ps (Specification, Clocks), and the steady duty distortion of each pin is
# their figure.
SWITCH_DUTY = python3 tests/switch_duty.py

switch-sim-sdf: $(foreach corner,$(SWITCH_SDF_CORNERS),switch-sim-sdf-$(corner))
	@for corner in $(SWITCH_SDF_CORNERS); do grep -H -x 'SWITCH PASS' $(SWITCH_SDF_DIR)/design/$$corner/run.log; done
	@$(SWITCH_DUTY) $(foreach corner,$(SWITCH_SDF_CORNERS),$(corner)=$(SWITCH_SDF_DIR)/design/$(corner)/run.log) \
	  > $(SWITCH_SDF_DIR)/duty_distortion.txt; status=$$?; cat $(SWITCH_SDF_DIR)/duty_distortion.txt; exit $$status
	@echo "SWITCH PASS"

# the figure must fail a run log whose table lacks a pin
CI_CHECKS += switch-duty-bad
switch-duty-bad:
	@$(SWITCH_DUTY) SS=tests/cases/duty_bad/run.log; status=$$?; \
	  test $$status -eq 1 || { echo "the duty figure ended with $$status on its bad input, not 1"; exit 1; }; \
	  echo "duty distortion on its bad input: fails, as expected"

switch-sim-sdf-%: $(SWITCH_SDF_DIR)/design/files.f $(SWITCH_SDF_DIR)/%/lane_wires $(SWITCH_SDF_LANE)_%.sdf
	$(need_simulate_annotated)
	@failed=0; $(call switch_sdf_run,$*,$<,$(SWITCH_SDF_DIR)/design/$*); \
	$(call verdict,SWITCH,$(SWITCH_SDF_DIR)/design/$*/run.log,code); \
	if [ $$failed -eq 0 ]; then echo "SWITCH PASS"; else echo "SWITCH FAIL"; exit 1; fi

# the bench must reject the delayed top with one pll gate held open, at SS
switch-sim-sdf-fault: $(SWITCH_SDF_DIR)/fault/files.f $(SWITCH_SDF_DIR)/SS/lane_wires $(SWITCH_SDF_LANE)_SS.sdf
	$(need_simulate_annotated)
	@failed=0; $(call switch_sdf_run,SS,$<,$(SWITCH_SDF_DIR)/fault/SS); log=$(SWITCH_SDF_DIR)/fault/SS/run.log; \
	grep 'error: lane 0 ' $$log | head -n 3; \
	if [ $$code -ne 0 ] && grep -qx 'SWITCH FAIL' $$log && grep -q 'error: lane 0 clock: .* under' $$log \
	  && ! grep -q 'error: lane [1-7] ' $$log; then \
	  echo "lane 0 pll_b gate held open, with delays: SWITCH FAIL on lane 0, as expected"; \
	else echo "lane 0 pll_b gate held open, with delays: the bench did not fail on lane 0 alone (exit $$code)"; exit 1; fi
