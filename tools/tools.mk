# tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIM ?= poppy
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_JOB := tools/eqcheck_job.py

# versions go into the stage sums, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)

# the slow corner of every Vt, for synthesis, the layout's timing and equivalence
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# $(call synthesize,top,sources,black boxes,sdc,unit names 0 or 1): writes $(SYNTH_DIR)/top.v
define synthesize
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(1)"
	@start=$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(abspath $(2))" SYNTH_BLACKBOXES="$(3)" SYNTH_SDC=$(abspath $(4)) \
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(THREADS) SYNTH_UNIT_NAMES=$(5) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=full \
	$(SYNTH) --run-record $(SYNTH_DIR)/$(1).run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/$(1).log; exit 1; }; \
	echo "$(1) synthesis $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/$(1).time
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/$(1).log || true
endef

# $(call run_layout,environment,script,log): one layout stage in a session of its own
define run_layout
	@mkdir -p $(dir $(3))
	@echo "layout $(notdir $(basename $(3)))"
	@start=$$(date +%s); \
	$(1) $(PNR) -threads $(THREADS) -no_init -exit $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }; \
	echo "$(notdir $(basename $(3))) $$(( $$(date +%s) - start )) s" > $(basename $(3)).time
endef

# $(call check_equivalence,top,sources,netlist,hints,folder,clocks,held inputs,removed outputs,black boxes,resets)
# The job runs in the real folder with its inputs one level below, as the
# checker refuses links and inputs beside the job.
define check_equivalence
	@rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	  $(foreach box,$(9),--blackbox $(box)) \
	  --findings $(5)/in/reference.found -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 \
	  || { tail -n 20 $(5)/reference.log; exit 1; }
	python3 $(EQUIV_JOB) --folder $(5) --top $(1) --netlist $(3) --hints $(4) \
	  --clocks "$(6)" --held "$(7)" --removed "$(8)" --reset "$(10)" --threads $(THREADS) --libs "$(SLOW_LIBS)"
	@start=$$(date +%s); \
	cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > check.log 2>&1; status=$$?; \
	echo "$(1) equivalence $$(( $$(date +%s) - start )) s, exit $$status" > $(abspath $(5))/check.time; \
	tail -n 5 check.log; exit $$status
endef

# $(call simulate,file list,top,plusargs,log): compile and run a bench in four states
simulate = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) $(3) > $(4) 2>&1

# $(call simulate_activity,file list,top,plusargs,log,activity file,scope,start in ticks): cell state tables start at 0;
# with an activity file, the toggles of scope from the start to the end of the run are written as SAIF
simulate_activity = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) -initreg 0 \
  $(if $(5),--activity $(5) --activity-scope $(6) --activity-from $(7)) $(3) > $(4) 2>&1

# $(call simulate_annotated,file list,top,plusargs,log,scope=SDF pairs,min or max,timing check report):
# as simulate_activity, with each SDF file annotated at its scope, interconnect delays to a
# scope's ports acting at the port, and every timing check violation written to the report
simulate_annotated = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) -initreg 0 \
  $(foreach pair,$(5),-sdf $(6):$(pair)) -sdf_port_wires -tchk_report $(7) $(3) > $(4) 2>&1

# $(call annotation_counts,log): a line for each SDF file, with its cells matched, its cells and
# its interconnect rows left unresolved
annotation_counts = sed -n 's/^\[sdf\] \([^ ]*\) (.* cells \([0-9]*\)\/\([0-9]*\) matched .*, \([0-9]*\) unresolved).*/\1 \2 \3 \4/p' $(1)

# $(call timing_violations,report): time in ps, instance and check of each violation
timing_violations = awk -F '\t' 'NR > 1 { print $$1, $$2, $$4 }' $(1)
