# Release 1.1 as an ECO on the routed top of release 1.0. The RTL, bench
# and layout scripts of the release stay as they are, and the ECO works on a
# patched copy of the sources and on its own databases under $(ECO_DIR). The
# release build is read but never made from here, so make top-route top-gds
# must have run first.
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TOP := $(ECO_DIR)/top
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases
ECO_START_DB ?= $(TOP_DIR)/11_final.odb
ECO_START_NETLIST ?= $(SYNTH_DIR)/dmt_dsp.v
ECO_START_FILES = $(ECO_START_DB) $(ECO_START_NETLIST) $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef \
  $(TOP_LANE_LEF) $(TOP_LANE_LIBS) $(TOP_LANE_GDS)

.PHONY: eco-source eco-source-bad eco-synth eco-cones eco-cones-bad eco-patch eco-repair eco-route eco-final eco-gds eco-equivalence eco-hold \
  eco-equivalence-run eco-equivalence-bad eco-timing eco-signoff-try eco-frozen-except eco-clean

# patched sources

$(ECO_DIR)/src.sum: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc') FORCE
	$(call content_stamp,$(ECO_PATCHES))

# $(call apply_patches,folder,patches): a copy of the sources with every
# patch applied, each hunk exactly, without fuzz
define apply_patches
	@test -n "$(2)" || { echo "no patch in eco/, and ECO_PATCHES is empty"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r --parents $(ECO_COPIED) $(1)
	@for file in $(2); do \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(1) -i $(abspath $$file) > $(1).log 2>&1 \
	    || { cat $(1).log; echo "$$file does not apply"; exit 1; }; \
	  if grep -q "fuzz\|FAILED\|reject\|Reversed" $(1).log; then \
	    cat $(1).log; echo "$$file applies only in part"; exit 1; fi; \
	  echo "applied $$file"; \
	done
endef

$(ECO_SRC)/patched.txt: $(ECO_DIR)/src.sum
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))
	@cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > patched.txt

# a copy of the trial patch with one context line changed must not apply
eco-source-bad:
	@$(MAKE) --no-print-directory ECO_BAD=1 $(ECO_DIR)/bad/applied; status=$$?; \
	  test $$status -ne 0 || { echo "the patch with a changed context line applied"; exit 1; }; \
	  echo "patching on its bad input: fails, as expected"

ifeq ($(ECO_BAD),1)
$(ECO_DIR)/bad/applied: FORCE
	$(call apply_patches,$(ECO_DIR)/bad/src,tests/cases/eco_trial/fuzzy.patch)
endif

eco-source: $(ECO_SRC)/patched.txt

# synthesis of the patched top, as the release netlist is made

ECO_TOP_RTL = $(ECO_SRC)/rtl/common/dmt_pkg.sv \
  $(filter-out %/dmt_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ECO_SRC)/rtl/lane/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

$(ECO_DIR)/synth/dmt_dsp.sum: $(ECO_SRC)/patched.txt $(TOP_SDC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(ECO_DIR)/synth/dmt_dsp.v: SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_DIR)/synth/dmt_dsp.v: $(ECO_DIR)/synth/dmt_dsp.sum
	$(call synthesize,dmt_dsp,$(ECO_TOP_RTL),dmt_lane,$(TOP_SDC),0)

eco-synth: $(ECO_DIR)/synth/dmt_dsp.v

# The release files are hashed, so the ECO is redone when their content
# changes. They are order-only prerequisites: an empty build folder makes
# them first, and a newer date alone does not redo the ECO.
$(ECO_DIR)/start.sum: FORCE | $(ECO_START_FILES)
	@mkdir -p $(ECO_DIR)
	@for file in $(ECO_START_FILES); do \
	  test -f $$file || { echo "no $$file: the ECO starts from the release build (make top-route top-gds)"; exit 1; }; \
	done
	@sha256sum $(ECO_START_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# registers, macro pins and ports whose fan-in changed, and the patch
ECO_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_LANE_LEF)

$(ECO_DIR)/cones.sum: $(ECO_DIR)/synth/dmt_dsp.v $(ECO_DIR)/start.sum flow/eco/cones.py FORCE
	$(call content_stamp,cones)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/cones.sum
	python3 flow/eco/cones.py --old $(ECO_START_NETLIST) --new $(ECO_DIR)/synth/dmt_dsp.v --lef $(ECO_LEFS) \
	  --lib $(SLOW_LIBS) --layout $(TOP_DIR)/final.v --tcl $@ --report $(ECO_DIR)/cones.json

eco-cones: $(ECO_DIR)/patch.tcl

# The patch's own check (a simulation of the patched layout netlist at every
# endpoint and a proof of each changed one) must stop a patch with one pin
# rewired wrongly.
eco-cones-bad: $(ECO_DIR)/patch.tcl
	@mkdir -p $(ECO_DIR)/bad && rm -f $(ECO_DIR)/bad/patch.tcl
	@python3 flow/eco/cones.py --old $(ECO_START_NETLIST) --new $(ECO_DIR)/synth/dmt_dsp.v --lef $(ECO_LEFS) \
	  --lib $(SLOW_LIBS) --layout $(TOP_DIR)/final.v --tcl $(ECO_DIR)/bad/patch.tcl --report $(ECO_DIR)/bad/cones.json \
	  --plant-fault > $(ECO_DIR)/bad/cones.log 2>&1; status=$$?; tail -n 2 $(ECO_DIR)/bad/cones.log; \
	if [ $$status -ne 0 ] && grep -q "^cones: check: " $(ECO_DIR)/bad/cones.log && ! test -e $(ECO_DIR)/bad/patch.tcl; then \
	  echo "eco-cones-bad: the planted fault was found, as it should be"; \
	else echo "eco-cones-bad: the planted fault was not found"; exit 1; fi

# layout stages, each in a session of its own from the database before it
ECO_ENV = $(TOP_ENV) ECO_TOP=$(abspath $(ECO_TOP)) ECO_START_DB=$(abspath $(ECO_START_DB)) \
  ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl)
ECO_LAYOUT_DEPS = $(TOP_SDC) flow/top/libraries.tcl flow/top/scan.tcl flow/top/clocks.tcl

$(ECO_TOP)/1_patch.sum: $(ECO_DIR)/patch.tcl $(ECO_DIR)/start.sum $(ECO_LAYOUT_DEPS) flow/eco/1_patch.tcl FORCE
	$(call content_stamp,$(TOP_SETTINGS))

$(ECO_TOP)/1_patch.odb: $(ECO_TOP)/1_patch.sum
	$(call run_layout,$(ECO_ENV),flow/eco/1_patch.tcl,$(ECO_TOP)/logs/1_patch.log)
	@grep "^eco:" $(ECO_TOP)/logs/1_patch.log

$(ECO_TOP)/logs/1_patch.log: $(ECO_TOP)/1_patch.odb ;

eco-patch: $(ECO_TOP)/1_patch.odb

# Repair on the global routes in full and then in shift, at SS and FF, with
# the release flow's margins.
ECO_REPAIR_DEPS = $(TOP_SDC) flow/top/corners.tcl flow/top/scan.tcl flow/eco/eco.tcl flow/eco/2_repair.tcl FORCE

$(ECO_TOP)/2_repair_full.sum: $(ECO_TOP)/1_patch.odb $(ECO_REPAIR_DEPS)
	$(call content_stamp,$(TOP_REPAIR_SETTINGS))

$(ECO_TOP)/2_repair_full.odb: $(ECO_TOP)/2_repair_full.sum
	$(call run_layout,$(ECO_ENV) $(TOP_REPAIR_ENV) SIGNOFF_MODE=full ECO_FROM=1_patch,flow/eco/2_repair.tcl,$(ECO_TOP)/logs/2_repair_full.log)
	@grep "^eco repair\|^before repair\|^after repair" $(ECO_TOP)/logs/2_repair_full.log

$(ECO_TOP)/2_repair_shift.sum: $(ECO_TOP)/2_repair_full.odb $(ECO_REPAIR_DEPS)
	$(call content_stamp,$(TOP_REPAIR_SETTINGS))

$(ECO_TOP)/2_repair_shift.odb: $(ECO_TOP)/2_repair_shift.sum
	$(call run_layout,$(ECO_ENV) $(TOP_REPAIR_ENV) SIGNOFF_MODE=shift ECO_FROM=2_repair_full,flow/eco/2_repair.tcl,$(ECO_TOP)/logs/2_repair_shift.log)
	@grep "^eco repair\|^before repair\|^after repair" $(ECO_TOP)/logs/2_repair_shift.log

eco-repair: $(ECO_TOP)/2_repair_shift.odb

# $(call eco_route,stage,from,net lists): detailed route of the nets that
# the stages before changed
define eco_route
$(ECO_TOP)/$(1).sum: $(ECO_TOP)/$(2).odb $(TOP_SDC) flow/top/corners.tcl flow/eco/3_route.tcl FORCE
	$$(call content_stamp,$$(TOP_SETTINGS))

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).sum
	@mkdir -p $(ECO_TOP)/reports
	$$(call run_layout,$$(ECO_ENV) ECO_FROM=$(2) ECO_STAGE=$(1) \
	  ECO_NETS="$$(abspath $$(foreach stage,$(3),$(ECO_TOP)/$$(stage).nets))",flow/eco/3_route.tcl,$(ECO_TOP)/logs/$(1).log)
	@grep "^eco route" $(ECO_TOP)/logs/$(1).log
endef

# Repair on the routed layout's own extraction, with the constraints read
# after it, in full and then in shift, each followed by a route. Setup aims
# at 30 ps, 3 ps above release 1.0's sign-off margin of 27 ps: the own
# extraction read the release's worst register path 6 ps worse than sign-off
# did (21.3 against 27.2 ps at SS), but the ECO's worst sign-off path, the
# 400 ps crossing from u_regs.lane_enable[1] to lane 1's leg synchronizers,
# 2.3 ps better (28.9 against 26.6 ps), so a margin of 27 left it under 27 ps
# at sign-off. Hold aims at 10 ps, 2 ps above the target, as the two
# extractions read the traced scan path 1 ps apart (runs/port_hold_trace.rst),
# and the scan inputs into the lanes at 12 ps, which also covers the delay
# buffers' own routes.
ECO_ROUTED_SETUP_MARGIN ?= 30
ECO_ROUTED_HOLD_MARGIN ?= 10
ECO_PORT_HOLD_MARGIN ?= 12
ECO_ROUTED_SETTINGS = $(TOP_SETTINGS) SETUP=$(ECO_ROUTED_SETUP_MARGIN) HOLD=$(ECO_ROUTED_HOLD_MARGIN) \
  PORT_HOLD=$(ECO_PORT_HOLD_MARGIN)
ECO_ROUTED_ENV = $(ECO_ENV) ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) \
  ECO_ROUTED_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN)

# $(call eco_routed,stage,from,mode)
define eco_routed
$(ECO_TOP)/$(1).sum: $(ECO_TOP)/$(2).odb $(TOP_SDC) flow/top/corners.tcl flow/eco/eco.tcl flow/eco/4_routed.tcl FORCE
	$$(call content_stamp,$$(ECO_ROUTED_SETTINGS))

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).sum
	$$(call run_layout,$$(ECO_ROUTED_ENV) SIGNOFF_MODE=$(3) ECO_FROM=$(2) ECO_STAGE=$(1),flow/eco/4_routed.tcl,$(ECO_TOP)/logs/$(1).log)
	@grep "^eco routed\|^routed\|^repaired" $(ECO_TOP)/logs/$(1).log
endef

$(eval $(call eco_route,3_route,2_repair_shift,1_patch 2_repair_full 2_repair_shift))
$(eval $(call eco_routed,4_routed_full,3_route,full))
$(eval $(call eco_route,5_route,4_routed_full,4_routed_full))
$(eval $(call eco_routed,6_routed_shift,5_route,shift))
$(eval $(call eco_route,7_route,6_routed_shift,6_routed_shift))

eco-route: $(ECO_TOP)/3_route.odb
eco-hold: $(ECO_TOP)/7_route.odb

# fill, the final database, DEF, netlist and parasitics, and the GDS
$(ECO_TOP)/8_final.sum: $(ECO_TOP)/7_route.odb flow/eco/8_final.tcl FORCE
	$(call content_stamp,$(TOP_SETTINGS))

$(ECO_TOP)/8_final.odb: $(ECO_TOP)/8_final.sum
	$(call run_layout,$(ECO_ENV),flow/eco/8_final.tcl,$(ECO_TOP)/logs/8_final.log)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/8_final.odb ;

$(ECO_TOP)/dmt_dsp.gds: $(ECO_TOP)/final.def $(ECO_DIR)/start.sum flow/top/gds.py
	@mkdir -p $(ECO_TOP)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  LANE_GDS=$(abspath $(TOP_LANE_GDS)) $(KLAYOUT) -b -r flow/top/gds.py > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO_TOP)/logs/gds.log

eco-final: $(ECO_TOP)/final.def
eco-gds: $(ECO_TOP)/dmt_dsp.gds

# The final netlist against the patched RTL, with scan and test mode held
# off, the scan outputs left out and both resets named. The lanes and SRAMs
# are compared at their pins.
ECO_CLOCKS := pll_a pll_b fab_clk scan_clk

ECO_EQUIVALENCE_NETLIST ?= $(ECO_TOP)/final.v
ECO_EQUIVALENCE_DIR ?= $(ECO_DIR)/equivalence

eco-equivalence: $(ECO_TOP)/final.v $(ECO_DIR)/synth/dmt_dsp.v
	@$(MAKE) --no-print-directory eco-equivalence-run

eco-equivalence-run:
	$(call check_equivalence,dmt_dsp,$(ECO_TOP_RTL) $(ECO_SRC)/rtl/model/fakeregfile_64x64.v,$(ECO_EQUIVALENCE_NETLIST),$(ECO_DIR)/synth/dmt_dsp.stages,$(ECO_EQUIVALENCE_DIR),$(ECO_CLOCKS),scan_en=0 test_mode=0,scan_out,dmt_lane fakeregfile_64x64,fab_rst_n=0 phy_rst_n=0)

# worst slack of each mode on a layout's own extraction: the release's
# routed top (ECO_REPORT=start) or the ECO's
ECO_REPORT ?= eco
ECO_REPORT_DB = $(if $(filter start,$(ECO_REPORT)),$(ECO_START_DB),$(ECO_TOP)/8_final.odb)
ECO_REPORT_SPEF = $(if $(filter start,$(ECO_REPORT)),$(TOP_DIR)/final.spef,$(ECO_TOP)/final.spef)

eco-timing: $(if $(filter start,$(ECO_REPORT)),$(ECO_DIR)/start.sum,$(ECO_TOP)/final.spef)
	@mkdir -p $(ECO_DIR)/reports
	@for mode in $(TOP_MODES); do \
	  $(ECO_ENV) SIGNOFF_MODE=$$mode REPORT_DB=$(abspath $(ECO_REPORT_DB)) REPORT_SPEF=$(abspath $(ECO_REPORT_SPEF)) \
	    $(PNR) -threads $(THREADS) -no_init -exit flow/eco/report.tcl > $(ECO_DIR)/reports/$(ECO_REPORT)_$$mode.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/reports/$(ECO_REPORT)_$$mode.log; exit 1; }; \
	  grep "^report" $(ECO_DIR)/reports/$(ECO_REPORT)_$$mode.log; \
	done

# the ECO's frozen and timing checks of sign-off, between layouts
eco-signoff-try: $(ECO_TOP)/final.def $(ECO_TOP)/dmt_dsp.gds
	$(SIGNOFF) run signoff/dmt_dsp_eco.toml --only frozen,timing -j 4 --out $(BUILD_DIR)/signoff/eco_try \
	  > $(ECO_DIR)/signoff_try.log 2>&1; status=$$?; tail -n 30 $(ECO_DIR)/signoff_try.log; exit $$status

eco-clean:
	rm -rf $(ECO_DIR)

# the release cells that the ECO removed or moved and the flops it added,
# as the except list of the ECO's [frozen] table
eco-frozen-except: $(ECO_TOP)/final.def $(ECO_DIR)/start.sum flow/eco/frozen_except.py
	python3 flow/eco/frozen_except.py --start $(TOP_DIR)/final.def --final $(ECO_TOP)/final.def --toml signoff/dmt_dsp_eco.toml

# A copy of the final netlist whose irq port buffer is an inverter must be
# found different (exit 1). No answer (exit 2) does not count as seen to
# fail: a copy with one AND2 of the new cones made an OR2 gave none within
# 30 minutes (runs/eco_1.rst).
ECO_BAD_NETLIST := $(ECO_DIR)/equivalence_bad.v

eco-equivalence-bad: $(ECO_TOP)/final.v $(ECO_DIR)/synth/dmt_dsp.v flow/eco/invert_port.py
	@python3 flow/eco/invert_port.py --netlist $< --port irq --out $(ECO_BAD_NETLIST)
	@$(MAKE) --no-print-directory ECO_EQUIVALENCE_NETLIST=$(ECO_BAD_NETLIST) ECO_EQUIVALENCE_DIR=$(ECO_DIR)/equivalence_bad \
	  eco-equivalence-run; status=$$?; \
	  grep -q "exit 1$$" $(ECO_DIR)/equivalence_bad/check.time \
	    || { echo "the check ended with $$status on the inverted irq, not with a difference"; exit 1; }; \
	  echo "equivalence on a netlist with the irq buffer inverted: fails, as expected"
