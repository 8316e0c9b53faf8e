# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of lane and top
# ----------------------------------------------------------------------------
SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_CORES ?= 8
PYTHON_EXE ?= python3
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# ============================================================================
# Sources
# ============================================================================
# Every RTL file, the package first: each level takes what its top uses.
RTL := rtl/lttpr_pkg.sv $(filter-out rtl/lttpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A release built from patched sources names their folder in RTL_ROOT.
RTL_ROOT    ?=
RTL_SOURCES  = $(addprefix $(RTL_ROOT),$(RTL))

LANE_SDC    ?= constraints/lttpr_lane.func.sdc
TOP_SDC     ?= constraints/lttpr.func.sdc
SDC_HELPERS := /opt/signoff

# ============================================================================
# Kit
# ============================================================================
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LIB  := $(KIT_DIR)/lib/NLDM
VT_TAGS  := R L SL
kit_libs  = $(foreach vt,$(VT_TAGS),$(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*)))
SS_LIBS  := $(call kit_libs,SS)
TT_LIBS  := $(call kit_libs,TT)
FF_LIBS  := $(filter-out %_250407.lib.gz,$(call kit_libs,FF))
SRAM_LIB := $(KIT_LIB)/fakeram_32x46.lib
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(KIT_DIR)/lef/fakeram_32x46.lef

# DFFHQx4 has no scan twin, so no flop may map to it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ============================================================================
# Stage keys
# ============================================================================
# A key holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so make redoes a stage on a change of
# content. Each key takes in the key of the stage before it.
stage_key = flow/stage_key.sh $@ $(1)

.PHONY: FORCE
FORCE:

# ============================================================================
# Flow calls
# ============================================================================
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  WORK_HOME=$(abspath $(2)) \
  PROJECT_DIR=$(CURDIR) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(PNR_FLOW_VARS) $(3)

results = $(1)/results/asap7/$(2)/base
reports = $(1)/reports/asap7/$(2)/base
logs    = $(1)/logs/asap7/$(2)/base

FLOORPLAN_STEPS := do-yosys-canonicalize do-yosys do-1_synth do-floorplan
GP_STEPS        := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# An SDC line that matches nothing is only a warning where the SDC is read.
check_sdc_log = ! grep -E '$(SDC_UNMATCHED)' $(1)

picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(2)" PICTURE_DEF=$(1) \
  PICTURE_PNG=$(1:.def=.png) PICTURE_RESOLUTION=$(3) openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: all lane top
all: lane top
lane: lane-place lane-views lane-picture
top: top-place top-picture

# ============================================================================
# Lane: synthesis
# ============================================================================
LANE      := $(BUILD)/lttpr_lane
LANE_ORFS := $(LANE)/orfs
LANE_RES  := $(call results,$(LANE_ORFS),lttpr_lane)
LANE_REP  := $(call reports,$(LANE_ORFS),lttpr_lane)
LANE_LOG  := $(call logs,$(LANE_ORFS),lttpr_lane)

$(LANE)/keys/synth.key: FORCE
	@$(call stage_key,$(RTL_SOURCES) $(LANE_SDC) tools/synth.tcl "$(SS_LIBS)" "$(DONT_USE)")

$(LANE)/1_synth.v: $(LANE)/keys/synth.key
	@echo "synthesis: lttpr_lane, log $(LANE)/synth.log"
	@rm -rf $(LANE)/synth
	@mkdir -p $(LANE)/synth/rtl
	@cp $(RTL_SOURCES) $(LANE)/synth/rtl/
	@SYNTH_TOP=lttpr_lane SYNTH_RTL="$(addprefix $(LANE)/synth/,$(RTL))" SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR="$(SDC_HELPERS)" \
	SYNTH_OUT=$(LANE)/synth SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS= SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) > $(LANE)/synth.log 2>&1
	python3 flow/cell_counts.py $(LANE)/synth/lttpr_lane.v > $(LANE)/synth/unit_counts.txt
	cp $(LANE)/synth/lttpr_lane.v $@

.PHONY: lane-synth
lane-synth: $(LANE)/1_synth.v

# ============================================================================
# Lane: floorplan and placement
# ============================================================================
LANE_FLOW = $(call orfs,lttpr_lane,$(1),FLOW_SDC=$(abspath $(LANE_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(LANE)/1_synth.v) $(2))

# Sign-off configurations of the release that the flow builds
LANE_TOML ?= signoff/lttpr_lane.toml
TOP_TOML  ?= signoff/lttpr.toml

# LANE_OUTLINE keeps a released outline: sites and rows.
LANE_OUTLINE ?=

$(LANE)/keys/floorplan.key: $(LANE)/keys/synth.key FORCE
	@$(call stage_key,$< flow/lttpr_lane.mk flow/common.mk flow/lane_outline.tcl \
	  flow/scan_swap.tcl flow/lane_pdn.tcl tools/tools.mk "$(LANE_OUTLINE)" $(sync_key))

$(LANE)/floorplan.done: $(LANE)/keys/floorplan.key | $(LANE)/1_synth.v
	rm -rf $(LANE_ORFS)
	$(call LANE_FLOW,$(LANE_ORFS),$(FLOORPLAN_STEPS))
	$(call check_sdc_log,$(LANE_LOG)/1_synth.log)
	touch $@

# PORT_BUFFER_CELL restores input buffers that placement took out, and
# LANE_PIN_PLACES and TOP_PIN_PLACES keep a released level's pins.
PORT_BUFFER_CELL ?=
LANE_PIN_PLACES  ?=
TOP_PIN_PLACES   ?=

# SPARE_CELLS, where set, adds spare cell groups after global placement.
export SPARE_CELLS ?=
spare_key = $(if $(SPARE_CELLS),flow/spare_cells.tcl "SPARE_CELLS=$(SPARE_CELLS)")

# SYNC_SLVT, where set, makes every synchronizer's first stage an SLVT flop.
export SYNC_SLVT ?=
sync_key = $(if $(SYNC_SLVT),flow/sync_flops.tcl "SYNC_SLVT=$(SYNC_SLVT)")

$(LANE)/keys/place.key: $(LANE)/keys/floorplan.key FORCE
	@$(call stage_key,$< flow/scan_stitch.tcl flow/lane_pins.tcl flow/place_gate.tcl \
	  flow/place_report.tcl flow/port_buffers.tcl "$(PORT_BUFFER_CELL)" $(LANE_PIN_PLACES) $(spare_key))

$(LANE)/3_place.def: $(LANE)/keys/place.key | $(LANE)/floorplan.done
	$(call LANE_FLOW,$(LANE_ORFS),do-place)
	cp $(LANE_RES)/3_place.v $(LANE)/3_place.v
	cp $(LANE_REP)/3_place_summary.txt $(LANE_REP)/3_place_timing.rpt $(LANE_REP)/scan_chains.tsv \
	  $(LANE_REP)/3_3_place_gate.rpt $(LANE)/
	cat $(LANE)/3_3_place_gate.rpt $(LANE)/3_place_summary.txt
	cp $(LANE_RES)/3_place.def $@

.PHONY: lane-floorplan lane-place lane-picture
lane-floorplan: $(LANE)/floorplan.done
lane-place: $(LANE)/3_place.def
lane-picture: $(LANE)/3_place.def
	$(call picture,$<,,0.04)

# ============================================================================
# Lane: views for the top
# ============================================================================
# One corner a session, from the SDC without driving cells.
LANE_VIEWS := $(LANE)/lttpr_lane.lef $(foreach corner,SS TT FF,$(LANE)/lttpr_lane_$(corner).lib)

# With LANE_VIEW_MODES = "func shift" each corner's view joins a func and a
# shift view, each written in a session of its own, with test_mode on the
# arcs that differ, since the top takes one view a corner for both modes.
# The shift view gives each clock pin a clk_test of its own.
LANE_VIEW_MODES ?= func
LANE_SHIFT_SDC  ?= constraints/lttpr_lane.shift.sdc
VIEW_CLOCKS_SDC := constraints/lttpr_lane.view_clocks.sdc

write_view = echo "views: lttpr_lane $(1)" && VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(LANE_RES)/3_place.odb \
  VIEW_SDC=$(LANE_SDC) VIEW_DIR=$(LANE) VIEW_LEF=$(3) LTTPR_VIEWS=1 FLOW_HOME=$(FLOW_HOME) \
  $(PNR_RUN) flow/write_views.tcl > $(LANE)/views_$(1).log 2>&1

# One mode's view of a corner: corner, libraries, LEF, database, SPEF,
# folder, mode and SDC files
write_mode_view = echo "views: lttpr_lane $(1) $(7)" && mkdir -p $(6)/$(7) && VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  VIEW_DB=$(4) $(if $(5),VIEW_SPEF=$(5)) VIEW_SDC="$(8)" VIEW_DIR=$(6)/$(7) VIEW_LEF=$(3) LTTPR_VIEWS=1 \
  FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) flow/write_views.tcl > $(6)/$(7)/views_$(1).log 2>&1

# Both modes' views of a corner, joined: corner, libraries, LEF, database,
# SPEF and folder
write_joined_view = $(call write_mode_view,$(1),$(2),$(3),$(4),$(5),$(6),func,$(LANE_SDC)) && \
  $(call write_mode_view,$(1),$(2),,$(4),$(5),$(6),shift,$(LANE_SHIFT_SDC) $(VIEW_CLOCKS_SDC)) && \
  python3 flow/merge_views.py --func $(6)/func/lttpr_lane_$(1).lib --shift $(6)/shift/lttpr_lane_$(1).lib \
  --mode-pin test_mode --out $(6)/lttpr_lane_$(1).lib --report $(6)/mode_arcs_$(1).tsv

lane_views = $(if $(filter shift,$(LANE_VIEW_MODES)),$(call write_joined_view,$(1),$(2),$(3),$(4),$(5),$(6)),\
  $(call $(7),$(1),$(2),$(3)))

$(LANE)/keys/views.key: $(LANE)/keys/place.key FORCE
	@$(call stage_key,$< flow/write_views.tcl "$(SS_LIBS) $(TT_LIBS) $(FF_LIBS)" "$(LANE_VIEW_MODES)" \
	  $(if $(filter shift,$(LANE_VIEW_MODES)),flow/merge_views.py $(LANE_SHIFT_SDC) $(VIEW_CLOCKS_SDC)))

$(LANE_VIEWS) &: $(LANE)/keys/views.key | $(LANE)/3_place.def
	@$(call lane_views,SS,$(SS_LIBS),$(LANE)/lttpr_lane.lef,$(LANE_RES)/3_place.odb,,$(LANE),write_view)
	@$(call lane_views,TT,$(TT_LIBS),,$(LANE_RES)/3_place.odb,,$(LANE),write_view)
	@$(call lane_views,FF,$(FF_LIBS),,$(LANE_RES)/3_place.odb,,$(LANE),write_view)

.PHONY: lane-views
lane-views: $(LANE_VIEWS)

# ============================================================================
# Lane: checks
# ============================================================================
# The proof reads the copy of the RTL that synthesis read.
LANE_EQUIV = $(EQUIV_RUN) --top lttpr_lane --rtl $(addprefix $(LANE)/synth/,$(RTL)) --stages $(LANE)/synth/stages \
  $(foreach lib,$(SS_LIBS),--lib $(lib)) --clock clk_core --clock clk_rx --clock clk_tx \
  --remove-port scan_out --constant scan_en=0 --ignore-cell TAPCELL --threads $(NUM_CORES)

.PHONY: lane-equivalence lane-early lane-check
lane-equivalence: $(LANE)/3_place.def
	$(LANE_EQUIV) --netlist $(LANE)/3_place.v --work $(LANE)/equivalence

lane-early: $(LANE)/3_place.def
	signoff run signoff/lttpr_lane.toml --early $< --out $(LANE)/early

lane-check: $(LANE)/3_place.def
	python3 flow/check_floorplan.py lane --def $< --settings flow/lttpr_lane.mk \
	  --chains $(LANE)/scan_chains.tsv $(foreach lef,$(KIT_LEFS),--lef $(lef))

# ============================================================================
# Lane: CI through global placement
# ============================================================================
CI      := $(BUILD)/ci/lttpr_lane
CI_RES  := $(call results,$(CI)/orfs,lttpr_lane)
CI_REP  := $(call reports,$(CI)/orfs,lttpr_lane)
CI_LOG  := $(call logs,$(CI)/orfs,lttpr_lane)

$(CI)/keys/place.key: $(LANE)/keys/synth.key FORCE
	@$(call stage_key,$< flow/lttpr_lane.mk flow/common.mk flow/lane_outline.tcl \
	  flow/scan_swap.tcl flow/lane_pdn.tcl flow/scan_stitch.tcl flow/lane_pins.tcl \
	  flow/place_gate.tcl flow/port_buffers.tcl tools/tools.mk "$(LANE_OUTLINE) $(PORT_BUFFER_CELL)" $(spare_key) $(sync_key))

$(CI)/3_3_place_gp.def: $(CI)/keys/place.key | $(LANE)/1_synth.v
	rm -rf $(CI)/orfs
	$(call LANE_FLOW,$(CI)/orfs,PLACE_GATE=stop $(FLOORPLAN_STEPS) $(GP_STEPS))
	$(call check_sdc_log,$(CI_LOG)/1_synth.log)
	cp $(CI_RES)/3_3_place_gp.v $(CI_REP)/scan_chains.tsv $(CI)/
	cp $(CI_RES)/3_3_place_gp.def $@

.PHONY: ci ci-lane-place ci-lane-equivalence ci-lane-early ci-lane-check
ci: ci-lane-place ci-lane-check ci-lane-equivalence test-checker ci-lane-early

ci-lane-place: $(CI)/3_3_place_gp.def

ci-lane-equivalence: $(CI)/3_3_place_gp.def
	$(LANE_EQUIV) --netlist $(CI)/3_3_place_gp.v --work $(CI)/equivalence

ci-lane-early: $(CI)/3_3_place_gp.def
	signoff run $(LANE_TOML) --early $< --out $(CI)/early

ci-lane-check: $(CI)/3_3_place_gp.def
	python3 flow/check_floorplan.py lane --def $< --settings flow/lttpr_lane.mk \
	  --chains $(CI)/scan_chains.tsv $(foreach lef,$(KIT_LEFS),--lef $(lef))

# ============================================================================
# Test command
# ============================================================================
# Sign-off groups that need no layout, the lane through global placement
# with its checks, and the early sign-off of the top on its placed design.
SIGNOFF_CI_ONLY ?= lock,design,bench,coverage,mutants

TEST_PARTS := model-test unit-test repair-tests repair-tests-open repair-tests-on-1.3 repair-tests-on-1.4 \
  repair-tests-on-1.5 repair-tests-on-1.6 signoff-top signoff-lane repair-ci \
  repair-top-check repair-top-early repair-scan-shift-top repair-scan-shift-broken repair-reset-x-check \
  repair-reset-x-ungated test-targets \
  test-clock-balance test-flat-timing test-clock-targets test-handoff-readback test-clock-plan \
  test-spare-distance power-tx-ready-proof power-tx-ready-split power-equiv power-equiv-planted \
  restart-sweep restart-sweep-second-form restart-pattern restart-deskew-error restart-pattern-planted \
  restart-deskew-error-planted power-gate-checks power-gate-checks-planted test-metal-def \
  mutant-proofs mutant-proofs-planted

# Simulator builds and runs of the test parts take this many jobs
TEST_JOBS ?= 8

# Listed misses: parts that fail, each for the reason that README section 1
# gives, and stay in. A listed part must fail, and its log must show that
# reason, or the command fails: a listed part that passes is taken off the
# list, and one that fails for another reason is a failure like any other.
# restart-sweep-second-form: every point passes on the planted second form.
# repair-tests-open: tx_depth8_pause_tb loses groups in the refill after a clk_core pause.
# repair-ci: the lane's placed utilization, 0.60, is over the floorplan check's
# 0.58 +/- 0.02; the other parts of the CI flow must pass.
LISTED_MISSES := restart-sweep-second-form repair-tests-open repair-ci
miss_reason_restart-sweep-second-form := grep -q "^restart sweep: PASS (second-form) in" \
  $(BUILD)/restart_sweep_second_form.log
miss_reason_repair-tests-open := grep -q "^FAIL tx_depth8_pause_tb (status 1," $(BUILD)/repair_tests_open.log \
  && grep -q "^FAIL tx_depth8_pause_tb: lane [0-3] trial [0-9]*: groups [0-9]* to [0-9]* skipped" \
  $(BUILD)/repair_tests/repair-src-pass-open/tx_depth8_pause_tb/run.log
miss_reason_repair-ci := grep -q "^check_floorplan: FAIL utilization 0.60[0-9] is not within 0.02 of 0.58" \
  $(BUILD)/repair_ci.log && grep -q "^check_floorplan: lane FAIL, 1 faults" $(BUILD)/repair_ci.log \
  && grep -q "^equivalence: lttpr_lane: equivalent (exit 0)" $(BUILD)/repair_ci.log \
  && grep -q "^test-checker: the checker rejects" $(BUILD)/repair_ci.log \
  && grep -qE "^SIGNOFF PARTIAL lttpr_lane_repair \(not signed off\): [0-9]+ passed; (not applicable: lock; )?not run: design," \
  $(BUILD)/repair_ci.log && [ "$$(grep -c '\*\*\* \[.*\] Error' $(BUILD)/repair_ci.log)" = 1 ] \
  && grep -q '\*\*\* \[.*ci-lane-check\] Error 1' $(BUILD)/repair_ci.log

# Every part runs, and the command fails if any part failed.
.PHONY: test model-test unit-test signoff-top signoff-lane repair-tests-open
test:
	@failed=""; missed=""; for part in $(TEST_PARTS); do start=$$(date +%s); \
	  listed=no; for miss in $(LISTED_MISSES); do [ $$miss = $$part ] && listed=yes; done; \
	  if $(MAKE) --no-print-directory $$part; then \
	    [ $$listed = yes ] && failed="$$failed $$part(a listed miss that passed)"; \
	  elif [ $$listed = no ]; then failed="$$failed $$part"; \
	  elif $(MAKE) --no-print-directory -s miss-reason-$$part; then missed="$$missed $$part"; \
	  else failed="$$failed $$part(a listed miss that failed for another reason)"; fi; \
	  echo "test: $$part took $$(( $$(date +%s) - start )) s"; done; \
	[ -n "$$missed" ] && echo "test: listed misses, failed for their listed reason:$$missed"; \
	if [ -n "$$failed" ]; then echo "test: failed:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "test: all other parts passed"; else echo "test: all parts passed"; fi

.PHONY: $(addprefix miss-reason-,$(LISTED_MISSES))
$(addprefix miss-reason-,$(LISTED_MISSES)): miss-reason-%:
	$(miss_reason_$*)

model-test:
	bash model/run_tests.sh

# The unit benches run on release 1.7's RTL, in a folder that holds its
# copy of rtl/ beside the project's tests/.
UNIT_ROOT = $(REPAIR)/unit-root

unit-test: repair-src
	rm -rf $(UNIT_ROOT) && mkdir -p $(UNIT_ROOT)
	ln -s $(abspath $(REPAIR_SRC))/rtl $(abspath $(REPAIR_SRC))/tb $(CURDIR)/tests $(UNIT_ROOT)/
	UNIT_BUILD=$(CURDIR)/$(BUILD)/unit UNIT_JOBS=$(TEST_JOBS) bash $(UNIT_ROOT)/tests/unit/run.sh

# The sign-off groups that need no layout run on release 1.7, whose patched
# sources are made first, and so do the flow's parts of the test (repair-*).
signoff-top:
	$(MAKE) --no-print-directory repair-src
	signoff run signoff/lttpr_repair.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/lttpr_repair.ci

signoff-lane:
	$(MAKE) --no-print-directory repair-src
	signoff run signoff/lttpr_lane_repair.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/lttpr_lane_repair.ci

# ============================================================================
# Checker test
# ============================================================================
# The checker must reject the placed lane of tests/cases, whose south pins
# stray to the east edge.
.PHONY: test-checker
test-checker:
	! python3 flow/check_floorplan.py lane --def tests/cases/lane_pins_astray.def \
	  --settings flow/lttpr_lane.mk --chains tests/cases/lane_pins_astray.tsv \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) > $(BUILD)/test_checker.log
	grep -q 'pin side' $(BUILD)/test_checker.log
	@echo "test-checker: the checker rejects tests/cases/lane_pins_astray.def"

# ============================================================================
# Top: synthesis with the lanes as macros
# ============================================================================
TOP      := $(BUILD)/lttpr
TOP_ORFS := $(TOP)/orfs
TOP_RES  := $(call results,$(TOP_ORFS),lttpr)
TOP_REP  := $(call reports,$(TOP_ORFS),lttpr)
TOP_LOG  := $(call logs,$(TOP_ORFS),lttpr)

$(TOP)/keys/synth.key: $(LANE)/keys/views.key FORCE
	@$(call stage_key,$< $(RTL_SOURCES) $(TOP_SDC) tools/synth.tcl "$(SS_LIBS)" "$(DONT_USE)")

$(TOP)/1_synth.v: $(TOP)/keys/synth.key | $(LANE_VIEWS)
	@echo "synthesis: lttpr, log $(TOP)/synth.log"
	@rm -rf $(TOP)/synth
	@mkdir -p $(TOP)/synth/rtl
	@cp $(RTL_SOURCES) $(TOP)/synth/rtl/
	@SYNTH_TOP=lttpr SYNTH_RTL="$(addprefix $(TOP)/synth/,$(RTL))" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR="$(SDC_HELPERS)" \
	SYNTH_OUT=$(TOP)/synth SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB) $(LANE)/lttpr_lane_SS.lib" \
	SYNTH_DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) > $(TOP)/synth.log 2>&1
	python3 flow/cell_counts.py $(TOP)/synth/lttpr.v > $(TOP)/synth/unit_counts.txt
	cp $(TOP)/synth/lttpr.v $@

.PHONY: top-synth
top-synth: $(TOP)/1_synth.v

# ============================================================================
# Top: floorplan and placement
# ============================================================================
# The top reads the lane's abstract with its obstructions cut to the
# outline (see the lane views folders below).
TOP_FLOW = $(call orfs,lttpr,$(1),FLOW_SDC=$(abspath $(TOP_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/1_synth.v) LANE_VIEW_DIR=$(abspath $(TOP)/lane_placed) $(2))

$(TOP)/keys/floorplan.key: $(TOP)/keys/synth.key FORCE
	@$(call stage_key,$< flow/lttpr.mk flow/common.mk flow/top_outline.tcl flow/top_macros.tcl \
	  flow/scan_swap.tcl flow/top_pdn.tcl flow/clip_abstract.py tools/tools.mk $(sync_key) "$(TOP_SRAM_COLUMN_BLOCK)" \
	  $(if $(TOP_TX_START_EAST),"$(TOP_TX_START_EAST)") $(if $(TOP_CHANNEL_BLOCK),"$(TOP_CHANNEL_BLOCK)"))

$(TOP)/floorplan.done: $(TOP)/keys/floorplan.key | $(TOP)/1_synth.v $(TOP)/lane_placed/lttpr_lane.lef
	rm -rf $(TOP_ORFS)
	$(call TOP_FLOW,$(TOP_ORFS),$(FLOORPLAN_STEPS))
	$(call check_sdc_log,$(TOP_LOG)/1_synth.log)
	touch $@

$(TOP)/keys/place.key: $(TOP)/keys/floorplan.key FORCE
	@$(call stage_key,$< flow/scan_stitch.tcl flow/top_pins.tcl flow/place_gate.tcl \
	  flow/place_report.tcl flow/port_buffers.tcl "$(PORT_BUFFER_CELL)" $(TOP_PIN_PLACES) $(spare_key))

$(TOP)/3_place.def: $(TOP)/keys/place.key | $(TOP)/floorplan.done
	$(call TOP_FLOW,$(TOP_ORFS),do-place)
	cp $(TOP_RES)/3_place.v $(TOP)/3_place.v
	cp $(TOP_REP)/3_place_summary.txt $(TOP_REP)/3_place_timing.rpt $(TOP_REP)/scan_chains.tsv \
	  $(TOP_REP)/3_3_place_gate.rpt $(TOP)/
	cat $(TOP)/3_3_place_gate.rpt $(TOP)/3_place_summary.txt
	cp $(TOP_RES)/3_place.def $@

.PHONY: top-floorplan top-place top-picture top-early top-check
top-floorplan: $(TOP)/floorplan.done
top-place: $(TOP)/3_place.def
top-picture: $(TOP)/3_place.def
	$(call picture,$<,$(SRAM_LEF) $(LANE)/lttpr_lane.lef,0.1)

top-early: $(TOP)/3_place.def
	signoff run $(TOP_TOML) --early $< --out $(TOP)/early

top-check: $(TOP)/3_place.def
	python3 flow/check_floorplan.py top --def $< --settings flow/lttpr.mk \
	  --chains $(TOP)/scan_chains.tsv --lane-lef $(LANE)/lttpr_lane.lef \
	  $(foreach lef,$(KIT_LEFS) $(SRAM_LEF),--lef $(lef))

# ============================================================================
# Lane: clock tree
# ============================================================================
# Timing is repaired in shift too, in a session with the shift constraints
# between the tree step and its copy to the global route.

LANE_CTS_BUFFERS ?=

$(LANE)/keys/cts.key: $(LANE)/keys/place.key FORCE
	@$(call stage_key,$< $(LANE_SHIFT_SDC) flow/lane_cts_wires.tcl flow/lane_cts.tcl \
	  flow/lane_shift_repair.tcl flow/stage_report.tcl "$(LANE_CTS_BUFFERS) $(LANE_HOLD_MARGIN) $(LANE_SETUP_MARGIN)")

$(LANE)/4_cts_summary.txt: $(LANE)/keys/cts.key | $(LANE)/3_place.def
	$(call LANE_FLOW,$(LANE_ORFS),do-4_1_cts)
	rm -f $(LANE_REP)/4_shift_summary.txt
	$(call LANE_FLOW,$(LANE_ORFS),run RUN_SCRIPT=$(CURDIR)/flow/lane_shift_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_repair SHIFT_SDC=$(abspath $(LANE_SHIFT_SDC))) > /dev/null
	$(call LANE_FLOW,$(LANE_ORFS),do-4_cts)
	cp $(LANE_REP)/4_cts_balance.rpt $(LANE_REP)/4_cts_timing.rpt $(LANE_REP)/4_shift_timing.rpt $(LANE)/
	cat $(LANE_REP)/4_cts_balance.rpt $(LANE_REP)/4_cts_summary.txt $(LANE_REP)/4_shift_summary.txt
	cp $(LANE_REP)/4_shift_summary.txt $(LANE)/
	cp $(LANE_REP)/4_cts_summary.txt $@

.PHONY: lane-cts
lane-cts: $(LANE)/4_cts_summary.txt

# ============================================================================
# Lane: routing, GDS and the DEF for sign-off
# ============================================================================
# The global route is judged first, since detailed routing takes most of the
# run. The layout tool's databases are not readable by OpenROAD, so the
# routed lane leaves as DEF.
$(LANE)/keys/grt.key: $(LANE)/keys/cts.key FORCE
	@$(call stage_key,$< flow/lane_grt_gate.tcl)

$(LANE)/5_1_grt_summary.txt: $(LANE)/keys/grt.key | $(LANE)/4_cts_summary.txt
	$(call LANE_FLOW,$(LANE_ORFS),do-5_1_grt)
	cp $(LANE_REP)/5_1_grt_timing.rpt $(LANE_REP)/5_1_grt_gate.rpt $(LANE)/
	cat $(LANE_REP)/5_1_grt_summary.txt
	cp $(LANE_REP)/5_1_grt_summary.txt $@

$(LANE)/keys/route.key: $(LANE)/keys/grt.key FORCE
	@$(call stage_key,$< flow/lane_final_report.tcl flow/stage_report.tcl)

$(LANE)/6_final.def: $(LANE)/keys/route.key | $(LANE)/5_1_grt_summary.txt
	$(call LANE_FLOW,$(LANE_ORFS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	cp $(LANE_RES)/6_final.v $(LANE_RES)/6_final.spef $(LANE_REP)/6_final_timing.rpt $(LANE)/
	cp $(LANE_REP)/5_route_drc.rpt $(LANE)/5_route_drc.rpt
	cat $(LANE_REP)/6_final_summary.txt
	cp $(LANE_REP)/6_final_summary.txt $(LANE)/
	cp $(LANE_RES)/6_final.def $@

$(LANE)/6_final.gds: $(LANE)/6_final.def
	$(call LANE_FLOW,$(LANE_ORFS),do-gds)
	cp $(LANE_RES)/6_final.gds $@

# The gate must stop a global route that misses its setup margin: here a
# copy of the tree step's database is routed against a margin of +1 ns.
GATE_TEST_RES := $(LANE_ORFS)/results/asap7/lttpr_lane/gate_test

.PHONY: test-grt-gate
test-grt-gate: $(LANE)/4_cts_summary.txt
	rm -rf $(GATE_TEST_RES) && mkdir -p $(GATE_TEST_RES)
	cp $(LANE_RES)/4_cts.odb $(LANE_RES)/4_cts.sdc $(GATE_TEST_RES)/
	! $(call LANE_FLOW,$(LANE_ORFS),FLOW_VARIANT=gate_test ROUTE_GATE_SETUP=1000 do-5_1_grt) \
	  > $(LANE)/test_grt_gate.log 2>&1
	grep -q 'grt_gate: setup WNS .* under 1000 ps' $(LANE)/test_grt_gate.log
	@echo "test-grt-gate: the gate stops a global route under its setup margin"

.PHONY: lane-grt lane-route lane-gds lane-route-picture
lane-grt: $(LANE)/5_1_grt_summary.txt
lane-route: $(LANE)/6_final.def
lane-gds: $(LANE)/6_final.gds
lane-route-picture: $(LANE)/6_final.def
	$(call picture,$<,,0.04)

# ============================================================================
# Lane: clock balance of the routed lane
# ============================================================================
# Skew of each clock and of all registers together, and insertion from the
# lane's clock pins, at SS and FF from the extracted wires. The window over
# all registers is what clk_test sees in shift.
LANE_CLOCK_LIMITS := --max-skew 80 --max-insertion 350

.PHONY: lane-clock-balance test-clock-balance
lane-clock-balance: $(LANE)/6_final.def
	python3 flow/clock_balance.py --def $< --spef $(LANE)/6_final.spef --sdc $(LANE_SDC) \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --corner "SS=$(SS_LIBS)" --corner "FF=$(FF_LIBS)" \
	  --out $(LANE)/clock_latency.tsv --table $(LANE)/clock_balance.rst $(LANE_CLOCK_LIMITS)

# The judge must reject tests/cases/clock_latency_skewed.tsv, whose clk_rx
# registers spread over 95 ps at SS.
test-clock-balance:
	@mkdir -p $(BUILD)
	! python3 flow/clock_balance.py --latencies tests/cases/clock_latency_skewed.tsv \
	  --corner SS --corner FF $(LANE_CLOCK_LIMITS) > $(BUILD)/test_clock_balance.log 2>&1
	grep -q 'SS clk_rx: skew 95.0 ps over 80 ps' $(BUILD)/test_clock_balance.log
	@echo "test-clock-balance: the judge rejects tests/cases/clock_latency_skewed.tsv"

# ============================================================================
# Scan shift and reset simulations
# ============================================================================
# SCAN_STAGE names the netlist, 3_place or 6_final once a level is routed.
# The broken runs cut a chain, or drop an output gate, in a copy, and pass
# only when the check fails on it.
SCAN_STAGE ?= 3_place

# RESET_X_ENV names another design's file list and TX port gate.
RESET_X_ENV ?=

.PHONY: scan-shift-lane scan-shift-top scan-shift-broken reset-x-check reset-x-ungated
scan-shift-lane: $(LANE)/$(SCAN_STAGE).def
	BUILD=$(BUILD) tests/scan/run_scan_shift.sh lane --stage $(SCAN_STAGE)

scan-shift-top: $(LANE)/$(SCAN_STAGE).def $(TOP)/$(SCAN_STAGE).def
	BUILD=$(BUILD) tests/scan/run_scan_shift.sh top --stage $(SCAN_STAGE)

scan-shift-broken: $(LANE)/$(SCAN_STAGE).def $(TOP)/$(SCAN_STAGE).def
	BUILD=$(BUILD) tests/scan/run_scan_shift.sh lane --stage $(SCAN_STAGE) --break 3
	BUILD=$(BUILD) tests/scan/run_scan_shift.sh top --stage $(SCAN_STAGE) --break 34

reset-x-check:
	BUILD=$(BUILD) $(RESET_X_ENV) tests/reset/run_reset_x.sh

reset-x-ungated:
	BUILD=$(BUILD) $(RESET_X_ENV) tests/reset/run_reset_x.sh --ungated axi
	BUILD=$(BUILD) $(RESET_X_ENV) tests/reset/run_reset_x.sh --ungated tx

# ============================================================================
# Mutant proofs
# ============================================================================
# The split run holds one lane's TX FIFO in reset apart from the others in
# a copy, and passes only when the proof fails on it.
.PHONY: tx-ready-proof tx-ready-split
TX_READY_ENV ?=

tx-ready-proof:
	BUILD=$(BUILD) $(TX_READY_ENV) tests/mutants/run_tx_ready.sh

tx-ready-split:
	mkdir -p $(BUILD)
	! BUILD=$(BUILD) $(TX_READY_ENV) tests/mutants/run_tx_ready.sh --split-lane1 > $(BUILD)/tx_ready_split.log 2>&1
	grep -q "not proved (split-lane1)" $(BUILD)/tx_ready_split.log
	@echo "tx-ready-split: the proof fails when lane 1 restarts on its own"

# Surviving mutants of release 1.3 proved equal to their module, and the
# planted run, which passes only when every proof fails on its planted
# difference.
.PHONY: mutant-proofs mutant-proofs-planted
mutant-proofs:
	BUILD=$(BUILD) tests/mutants/run_mutant_proofs.sh

mutant-proofs-planted:
	mkdir -p $(BUILD)
	! BUILD=$(BUILD) tests/mutants/run_mutant_proofs.sh --planted > $(BUILD)/mutant_proofs_planted.log 2>&1
	grep -q "not proved (planted): top91/zero top91/one" $(BUILD)/mutant_proofs_planted.log
	@echo "mutant-proofs-planted: every proof fails on its planted difference"

# ============================================================================
# Sweeps of a return to the search across TX start
# ============================================================================
# Release 1.2's bench run restart_sweep and release 1.3's runs of the
# restart under TPS3 and after a deskew error, one point a run, outside
# sign-off's twelve runs, on release 1.3's bench. The second form of the TX
# FIFO restart must fail the sweep, and the restart taken out the other two.
.PHONY: restart-sweep restart-sweep-second-form restart-pattern restart-pattern-planted \
  restart-deskew-error restart-deskew-error-planted
restart-sweep:
	BUILD=$(BUILD) SWEEP_JOBS=$(TEST_JOBS) tests/restart/run_sweeps.sh

restart-sweep-second-form:
	mkdir -p $(BUILD)
	! BUILD=$(BUILD) SWEEP_JOBS=$(TEST_JOBS) tests/restart/run_sweeps.sh --second-form > $(BUILD)/restart_sweep_second_form.log 2>&1
	grep -q "runs failed (second-form)" $(BUILD)/restart_sweep_second_form.log
	@echo "restart-sweep-second-form: the sweep fails on the second form of the restart"

restart-pattern restart-deskew-error:
	BUILD=$(BUILD) SWEEP_JOBS=$(TEST_JOBS) tests/restart/run_sweeps.sh --$(@:restart-%=%)

restart-pattern-planted restart-deskew-error-planted:
	mkdir -p $(BUILD)
	! BUILD=$(BUILD) SWEEP_JOBS=$(TEST_JOBS) tests/restart/run_sweeps.sh --$(@:restart-%=%) > $(BUILD)/$@.log 2>&1
	grep -q "runs failed ($(@:restart-%=%))" $(BUILD)/$@.log
	@echo "$@: the runs fail on the planted copy"

# ============================================================================
# Lane: views of the routed lane
# ============================================================================
# As for the placed lane, one corner a session. The top takes the placed
# views until it is pointed at this folder.
LANE_ROUTED_VIEWS := $(LANE)/routed/lttpr_lane.lef $(foreach corner,SS TT FF,$(LANE)/routed/lttpr_lane_$(corner).lib)

write_routed_view = echo "views: routed lttpr_lane $(1)" && VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  VIEW_DB=$(LANE_RES)/6_final.odb VIEW_SPEF=$(LANE_RES)/6_final.spef VIEW_SDC=$(LANE_SDC) \
  VIEW_DIR=$(LANE)/routed VIEW_LEF=$(3) LTTPR_VIEWS=1 FLOW_HOME=$(FLOW_HOME) \
  $(PNR_RUN) flow/write_views.tcl > $(LANE)/routed/views_$(1).log 2>&1

$(LANE)/keys/routed_views.key: $(LANE)/keys/route.key FORCE
	@$(call stage_key,$< flow/write_views.tcl "$(SS_LIBS) $(TT_LIBS) $(FF_LIBS)" "$(LANE_VIEW_MODES)" \
	  $(if $(filter shift,$(LANE_VIEW_MODES)),flow/merge_views.py $(LANE_SHIFT_SDC) $(VIEW_CLOCKS_SDC)))

$(LANE_ROUTED_VIEWS) &: $(LANE)/keys/routed_views.key | $(LANE)/6_final.def
	@mkdir -p $(LANE)/routed
	@$(call lane_views,SS,$(SS_LIBS),$(LANE)/routed/lttpr_lane.lef,$(LANE_RES)/6_final.odb,$(LANE_RES)/6_final.spef,$(LANE)/routed,write_routed_view)
	@$(call lane_views,TT,$(TT_LIBS),,$(LANE_RES)/6_final.odb,$(LANE_RES)/6_final.spef,$(LANE)/routed,write_routed_view)
	@$(call lane_views,FF,$(FF_LIBS),,$(LANE_RES)/6_final.odb,$(LANE_RES)/6_final.spef,$(LANE)/routed,write_routed_view)

.PHONY: lane-views-routed
lane-views-routed: $(LANE_ROUTED_VIEWS)

# ============================================================================
# Top: clock tree
# ============================================================================
# From the tree on the top reads the routed lane's views and GDS. Its
# placement holds the placed lane's abstract, which must equal the routed
# one but for the threshold implant layers. The test-clock delays and the
# repair in shift run in a session with the shift constraints, between the
# tree step and its copy to the global route.
TOP_SHIFT_SDC ?= constraints/lttpr.shift.sdc

TOP_ROUTE_FLOW = $(call orfs,lttpr,$(1),FLOW_SDC=$(abspath $(TOP_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/1_synth.v) LANE_VIEW_DIR=$(abspath $(TOP)/lane_routed) \
  LANE_GDS=$(abspath $(LANE)/6_final.gds) $(2))

# The lane's abstract blocks every layer over the die and 23 nm beyond its
# south and north edges, which covers the band-side pins on M5, so that the
# router finds no access to them. The top takes a copy with the
# obstructions cut to the outline, beside the lane's Liberty views and GDS.
# Sign-off reads the routed folder.
lane_views_folder = mkdir -p $(1) && python3 flow/clip_abstract.py $(2)/lttpr_lane.lef $(1)/lttpr_lane.lef && \
  ln -sf $(foreach corner,SS TT FF,$(abspath $(2))/lttpr_lane_$(corner).lib) $(abspath $(LANE)/6_final.gds) $(1)/

$(TOP)/lane_placed/lttpr_lane.lef: $(LANE)/lttpr_lane.lef flow/clip_abstract.py | $(LANE_VIEWS)
	$(call lane_views_folder,$(@D),$(LANE))

$(TOP)/lane_routed/lttpr_lane.lef: $(LANE)/routed/lttpr_lane.lef flow/clip_abstract.py | $(LANE_ROUTED_VIEWS) \
  $(LANE)/6_final.gds
	$(call lane_views_folder,$(@D),$(LANE)/routed)

$(TOP)/keys/cts.key: $(TOP)/keys/place.key $(LANE)/keys/routed_views.key FORCE
	@$(call stage_key,$< $(LANE)/keys/routed_views.key $(TOP_SHIFT_SDC) "$(TOP_CFG_MUX_CENTRED) $(TOP_CFG_DATA_SPLIT) $(TOP_CFG_ROOT_PAD) $(TOP_ROOT_PAD_CELL) $(TOP_LANE_PAD_GAP) $(TOP_HOLD_MARGIN) $(TOP_LANE_PAD_ROUND)" \
	  $(if $(TOP_DIVIDER_AT_TRUNK),"$(TOP_DIVIDER_AT_TRUNK)") \
	  flow/top_clock_levels.tcl \
	  flow/top_cts_prepare.tcl flow/top_cts.tcl flow/top_hold_cells.tcl flow/top_rx_delay.tcl flow/top_test_clock.tcl \
	  flow/stage_report.tcl)

$(TOP)/4_cts_summary.txt: $(TOP)/keys/cts.key | $(TOP)/3_place.def $(TOP)/lane_routed/lttpr_lane.lef
	cmp <(sed '/LAYER [A-Z]*VT[NP] ;/,+1d' $(TOP)/lane_placed/lttpr_lane.lef) \
	  <(sed '/LAYER [A-Z]*VT[NP] ;/,+1d' $(TOP)/lane_routed/lttpr_lane.lef)
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),do-4_1_cts)
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),run RUN_SCRIPT=$(CURDIR)/flow/top_test_clock.tcl \
	  RUN_LOG_NAME_STEM=4_2_test_clock SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))) > /dev/null
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),do-4_cts)
	cp $(addprefix $(TOP_REP)/,4_cts_levels_tree.rpt 4_cts_levels.rpt 4_rx_delay.rpt 4_cts_timing.rpt \
	  4_test_clock.rpt 4_test_clock_levels.rpt 4_shift_timing.rpt 4_shift_summary.txt) $(TOP)/
	cat $(TOP)/4_rx_delay.rpt $(TOP_REP)/4_cts_summary.txt $(TOP)/4_cts_levels.rpt $(TOP)/4_test_clock.rpt \
	  $(TOP)/4_test_clock_levels.rpt $(TOP)/4_shift_summary.txt
	cp $(TOP_REP)/4_cts_summary.txt $@

.PHONY: top-cts
top-cts: $(TOP)/4_cts_summary.txt

# ============================================================================
# Top: routing, GDS and the DEF for sign-off
# ============================================================================
# The global route is judged first, as for the lane. A run may raise
# ROUTE_GATE_OVERFLOW, the tracks allowed over the router's reserve, on the
# command line to be judged after detailed routing instead; its record
# says so.
$(TOP)/keys/grt.key: $(TOP)/keys/cts.key FORCE
	@$(call stage_key,$< flow/top_fastroute.tcl flow/top_hold_cells.tcl flow/top_grt_gate.tcl \
	  "$(ROUTE_GATE_OVERFLOW)")

$(TOP)/5_1_grt_summary.txt: $(TOP)/keys/grt.key | $(TOP)/4_cts_summary.txt
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),do-5_1_grt)
	cp $(TOP_REP)/5_1_grt_timing.rpt $(TOP_REP)/5_1_grt_gate.rpt $(TOP)/
	cat $(TOP_REP)/5_1_grt_summary.txt
	cp $(TOP_REP)/5_1_grt_summary.txt $@

TOP_ECO_REROUTE_MOVED ?=
TOP_CFG_MUX_CENTRED   ?=
TOP_DIVIDER_AT_TRUNK  ?=
TOP_CFG_DATA_SPLIT    ?=
TOP_CFG_ROOT_PAD      ?=
TOP_ROOT_PAD_CELL     ?=
TOP_LANE_PAD_GAP      ?=
TOP_SRAM_COLUMN_BLOCK ?=
TOP_TX_START_EAST     ?=
TOP_CHANNEL_BLOCK     ?=
ECO_SRAM_DELAY_CELLS  ?=
ECO_TRIM_EXTRA_CELLS  ?=
TOP_ECO_SHIFT_SETUP   ?=
TOP_ECO_SHIFT_SETUP_MARGIN ?= 10
TOP_ECO_CFG_FUNC           ?=

$(TOP)/keys/route.key: $(TOP)/keys/grt.key FORCE
	@$(call stage_key,$< flow/top_final_report.tcl flow/top_layer_rc.tcl flow/top_clock_levels.tcl \
	  flow/stage_report.tcl flow/top_eco.tcl flow/top_hold_cells.tcl "$(TOP_ECO_REROUTE_MOVED)" \
	  "$(ECO_SRAM_DELAY_CELLS) $(ECO_TRIM_EXTRA_CELLS) $(TOP_ECO_SHIFT_SETUP)" \
	  $(if $(TOP_ECO_CFG_FUNC),flow/top_eco_cfg.tcl "$(TOP_ECO_CFG_FUNC)"))

# The routed top goes through the ECO of flow/top_eco.tcl, whose result is
# finished as the flow variant eco. Its final report, DEF, netlist, SPEF
# and GDS are the top's; the routed database before the ECO is kept as
# 6_route.
TOP_ECO_RES := $(TOP_ORFS)/results/asap7/lttpr/eco
TOP_ECO_REP := $(TOP_ORFS)/reports/asap7/lttpr/eco

$(TOP)/6_final.def: $(TOP)/keys/route.key | $(TOP)/5_1_grt_summary.txt
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	cp $(TOP_RES)/6_final.v $(TOP)/6_route.v
	cp $(TOP_REP)/6_final_summary.txt $(TOP)/6_route_summary.txt
	cp $(TOP_REP)/6_final_levels.rpt $(TOP)/6_route_levels.rpt
	cp $(TOP_REP)/5_route_drc.rpt $(TOP)/
	rm -rf $(TOP_ECO_RES) $(TOP_ECO_REP) $(TOP_ORFS)/logs/asap7/lttpr/eco
	mkdir -p $(TOP_ECO_RES)
	cp $(TOP_RES)/5_route.sdc $(TOP_RES)/6_1_fill.sdc $(TOP_ECO_RES)/
	$(if $(TOP_ECO_CFG_FUNC),$(call TOP_ROUTE_FLOW,$(TOP_ORFS),FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/top_eco_cfg.tcl RUN_LOG_NAME_STEM=6_eco_cfg ECO_BASE=$(abspath $(TOP_RES))) > /dev/null)
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_BASE=$(abspath $(TOP_RES)) SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	  TOP_ECO_SHIFT_SETUP=$(TOP_ECO_SHIFT_SETUP) TOP_ECO_SHIFT_SETUP_MARGIN=$(TOP_ECO_SHIFT_SETUP_MARGIN) \
	  TOP_ECO_CFG_FUNC=$(TOP_ECO_CFG_FUNC)) > /dev/null
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),FLOW_VARIANT=eco do-6_final.sdc do-6_report)
	cp $(TOP_ECO_RES)/6_final.v $(TOP_ECO_RES)/6_final.spef $(TOP_ECO_REP)/6_final_timing.rpt \
	  $(TOP_ECO_REP)/6_final_levels.rpt $(addprefix $(TOP_ECO_REP)/6_eco_,trim.rpt sram.rpt before.rpt after.rpt drc.rpt \
	  $(if $(TOP_ECO_CFG_FUNC),cfg.rpt)) $(TOP)/
	cat $(TOP_ECO_REP)/6_final_summary.txt $(TOP)/6_eco_trim.rpt $(TOP)/6_eco_sram.rpt $(TOP)/6_final_levels.rpt
	cp $(TOP_ECO_REP)/6_final_summary.txt $(TOP)/
	cp $(TOP_ECO_RES)/6_final.def $@

$(TOP)/6_final.gds: $(TOP)/6_final.def
	$(call TOP_ROUTE_FLOW,$(TOP_ORFS),FLOW_VARIANT=eco do-gds)
	cp $(TOP_ECO_RES)/6_final.gds $@

# The rules of the clock plan on the routed top: partition pins, levels,
# clk_cfg's window and SRAM leads in func, and every partition pin in
# shift, as the final report and the ECO's last report give them.
.PHONY: top-clock-plan test-clock-plan
top-clock-plan: $(TOP)/6_final.def
	python3 flow/clock_plan.py $(TOP)/6_final_levels.rpt $(TOP)/6_eco_after.rpt

# The judge must reject tests/cases/clock_plan_missed.rpt, whose SRAMs 1
# and 2 lead by 60.7 ps at SS and 27.7 ps at FF.
test-clock-plan:
	@mkdir -p $(BUILD)
	! python3 flow/clock_plan.py tests/cases/clock_plan_missed.rpt > $(BUILD)/test_clock_plan.log 2>&1
	grep -q 'FAIL .*fast g_deskew.*2.*leads its input registers by 27.7 ps' $(BUILD)/test_clock_plan.log
	@echo "test-clock-plan: the judge rejects tests/cases/clock_plan_missed.rpt"

.PHONY: top-grt top-route top-gds top-route-picture
top-grt: $(TOP)/5_1_grt_summary.txt
top-route: $(TOP)/6_final.def
top-gds: $(TOP)/6_final.gds
top-route-picture: $(TOP)/6_final.def
	$(call picture,$<,$(SRAM_LEF) $(LANE)/lttpr_lane.lef,0.1)

# ============================================================================
# Top: flat timing across the hierarchy
# ============================================================================
# Both modes at SS, TT and FF, one sta session each, from the netlists and
# the parasitics of each corner that the sign-off runs of both levels
# extracted, so run after them. The SRAM has a typical view only, so its
# figures are estimates at every corner.
SIGNOFF_TOP  := $(BUILD)/signoff/lttpr
SIGNOFF_LANE := $(BUILD)/signoff/lttpr_lane

FLAT_CORNERS := --corner "SS=$(SS_LIBS) $(SRAM_LIB)" --corner "TT=$(TT_LIBS) $(SRAM_LIB)" \
  --corner "FF=$(FF_LIBS) $(SRAM_LIB)"

.PHONY: flat-timing test-flat-timing
flat-timing:
	python3 flow/flat_timing.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --top-spef '$(SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --lane-netlist $(SIGNOFF_LANE)/layout/final.v --lane-spef '$(SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) $(FLAT_CORNERS) \
	  --out $(TOP)/flat --table $(TOP)/flat/hold_table.rst

# The judge must reject tests/cases/flat_hold_negative.tsv, whose SRAM pins
# miss hold by 12 ps at SS in shift.
test-flat-timing:
	@mkdir -p $(BUILD)
	! python3 flow/flat_timing.py --corner SS --results tests/cases/flat_hold_negative.tsv \
	  > $(BUILD)/test_flat_timing.log 2>&1
	grep -q 'SS shift sram_pin: hold -12.0 ps' $(BUILD)/test_flat_timing.log
	@echo "test-flat-timing: the judge rejects tests/cases/flat_hold_negative.tsv"

# ============================================================================
# Clock targets across the hierarchy
# ============================================================================
# Skew of each clock in each level and of clk_core and clk_tx over all
# levels, and insertion inside the partitions, of clk_cfg from its divider,
# of clk_core and clk_tx from the ports, and of the top's share up to the
# partition pins, at SS and FF on the same flat design as the hold table.
CLOCK_TARGETS_OUT ?= $(TOP)/clocks
CLOCK_LIMITS := --level-skew 80 --spanning-skew 100 --partition-insertion 350 --generated-insertion 420 \
  --spanning-insertion 600 --pin-insertion clk_core=250 --pin-insertion clk_tx=250 --pin-insertion clk_rx=100

.PHONY: clock-targets test-clock-targets
clock-targets:
	python3 flow/clock_targets.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --top-spef '$(SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --lane-netlist $(SIGNOFF_LANE)/layout/final.v --lane-spef '$(SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  --sdc $(TOP_SDC) --corner "SS=$(SS_LIBS) $(SRAM_LIB)" --corner "FF=$(FF_LIBS) $(SRAM_LIB)" \
	  $(CLOCK_LIMITS) --out $(CLOCK_TARGETS_OUT) --table $(CLOCK_TARGETS_OUT)/clock_targets.rst

# The judge must reject tests/cases/clock_arrivals_skewed.tsv, whose top
# clk_cfg registers spread over 95 ps, whose lane 3 has no clk_rx3
# register and whose lane 2 has no TX port register, and pass the rest.
CLOCK_TARGETS_TEST_LOG := $(BUILD)/test_clock_targets.log

test-clock-targets:
	@mkdir -p $(BUILD)
	! python3 flow/clock_targets.py --arrivals tests/cases/clock_arrivals_skewed.tsv --corner SS \
	  $(CLOCK_LIMITS) > $(CLOCK_TARGETS_TEST_LOG) 2>&1
	grep -q 'FAIL SS skew in top, clk_cfg: 95.0 ps over 80 ps' $(CLOCK_TARGETS_TEST_LOG)
	grep -q 'FAIL SS skew in u_lane3, clk_rx3: no register' $(CLOCK_TARGETS_TEST_LOG)
	grep -q 'FAIL SS skew across levels, clk_tx: no register in u_lane2 TX port' $(CLOCK_TARGETS_TEST_LOG)
	grep -q 'clock_targets: FAIL, 4 targets missed or not measured' $(CLOCK_TARGETS_TEST_LOG)
	@echo "test-clock-targets: the judge rejects tests/cases/clock_arrivals_skewed.tsv"

# ============================================================================
# Targets of the routed levels
# ============================================================================
# Lane utilization and aspect, channels, thresholds, routing layers,
# hold-buffer share and static IR drop by level, from the routed results as
# they stand: nothing is rebuilt here. The IR figures come from full sign-off
# runs of both levels, of the same DEFs.
TARGETS_SIGNOFF_LANE ?= $(BUILD)/signoff/lttpr_lane
TARGETS_SIGNOFF_TOP  ?= $(BUILD)/signoff/lttpr
TARGETS_LEFS         := $(foreach lef,$(KIT_LEFS) $(SRAM_LEF),--lef $(lef))

.PHONY: targets test-targets
targets:
	@mkdir -p $(BUILD)/targets
	python3 flow/check_targets.py --lane-def $(LANE)/6_final.def --lane-placed $(LANE)/3_place.def \
	  --top-def $(TOP)/6_final.def --lane-lef $(TOP)/lane_routed/lttpr_lane.lef $(TARGETS_LEFS) \
	  --settings flow/lttpr_lane.mk --lane-summary $(LANE)/6_final_summary.txt \
	  --top-summary $(TOP)/6_final_summary.txt --lane-signoff $(TARGETS_SIGNOFF_LANE) \
	  --top-signoff $(TARGETS_SIGNOFF_TOP) --table $(BUILD)/targets/targets.rst

# The check must reject the lane and top of tests/cases, whose lane routes a
# signal on M7, whose lanes 0 and 1 stand 15 um apart, whose top routes a
# signal on M8 and has signal wires and a via below M7 over lanes 0 and 2,
# whose top summary gives a 9% hold share, and which have no sign-off run.
# A second top's summary leaves out one of its RX delay cells.
# It must pass the rest, the top's M7 outside the lanes and its two wires
# into lane pins included.
TARGETS_TEST_LOG := $(BUILD)/targets/test_targets.log

test-targets:
	@mkdir -p $(BUILD)/targets
	! python3 flow/check_targets.py --lane-def tests/cases/targets_lane.def \
	  --lane-placed tests/cases/targets_lane.def --top-def tests/cases/targets_top.def \
	  --lane-lef tests/cases/targets_lane.lef $(TARGETS_LEFS) --settings flow/lttpr_lane.mk \
	  --lane-summary tests/cases/targets_lane_summary.txt --top-summary tests/cases/targets_top_summary.txt \
	  --lane-signoff tests/cases/no_signoff_run --top-signoff tests/cases/no_signoff_run \
	  > $(TARGETS_TEST_LOG) 2>&1
	grep -q 'FAIL lane signal layers: 1 nets above M6' $(TARGETS_TEST_LOG)
	grep -q 'FAIL top channel, u_lane0 to u_lane1: 15.00 um over 12 um' $(TARGETS_TEST_LOG)
	grep -q "FAIL top signal layers: 1 nets above M7 or off the metal stack, such as \['north_out'\]" $(TARGETS_TEST_LOG)
	grep -q "FAIL top M8 and M9 use: signal nets on M8 or M9: \['north_out'\]" $(TARGETS_TEST_LOG)
	grep -q 'FAIL top signal below M7 over a lane: 4 signal shapes below M7 lie over a lane' $(TARGETS_TEST_LOG)
	grep -q 'band_across M5 wire (5.988 7.988) (6.012 12.012) over u_lane2' $(TARGETS_TEST_LOG)
	grep -q 'lane2_out M5 wire (7.728 11.028) (7.752 11.612) over u_lane2' $(TARGETS_TEST_LOG)
	grep -q 'ctl_drop M6 via VIA67 (8.973 41.484) (9.027 41.516) over u_lane0' $(TARGETS_TEST_LOG)
	grep -q 'ctl_drop V6 via VIA67 (8.984 41.484) (9.016 41.516) over u_lane0' $(TARGETS_TEST_LOG)
	grep -q "below M7 inside a lane's outline on its own pin: 2$$" $(TARGETS_TEST_LOG)
	grep -q 'FAIL top hold-buffer share of cell area: 9.00% not under 8%' $(TARGETS_TEST_LOG)
	grep -q 'FAIL lane static IR drop: no sign-off run in tests/cases/no_signoff_run' $(TARGETS_TEST_LOG)
	grep -q 'FAIL, 8 targets missed or not measured' $(TARGETS_TEST_LOG)
	! python3 flow/check_targets.py --lane-def tests/cases/targets_lane.def \
	  --lane-placed tests/cases/targets_lane.def --top-def tests/cases/targets_top_uncounted.def \
	  --lane-lef tests/cases/targets_lane.lef $(TARGETS_LEFS) --settings flow/lttpr_lane.mk \
	  --lane-summary tests/cases/targets_lane_summary.txt --top-summary tests/cases/targets_top_uncounted_summary.txt \
	  --lane-signoff tests/cases/no_signoff_run --top-signoff tests/cases/no_signoff_run \
	  > $(TARGETS_TEST_LOG:.log=_uncounted.log) 2>&1
	grep -q 'FAIL top hold-buffer share: .* counts 1 hold cells, the routed DEF holds 2 (hold\* and rx_delay_\*)' \
	  $(TARGETS_TEST_LOG:.log=_uncounted.log)
	@echo "test-targets: the check rejects the lane and top of tests/cases"

# ============================================================================
# Spare cells
# ============================================================================
# Every register of a level must lie within 20 um of a spare cell, centre to
# centre, in the routed DEF as it stands: nothing is rebuilt here. The
# planted run takes out, in a copy, the group whose loss leaves a register
# farthest from the others, and passes only when the check fails on it.
# Where groups overlap so far that one loss leaves every register within
# reach, the next such group is taken out too.
SPARE_LEFS    := $(foreach lef,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)),--lef $(lef))
SPARE_PLANTED := $(BUILD)/spare_planted

# The routed spares are compared with the placement's plan, but in the
# planted layouts of test-spares, which have none (SPARE_PLAN empty).
SPARE_PLAN ?= 1
spare_distance = python3 flow/spares.py --def $(2)/6_final.def $(SPARE_LEFS) --level $(1) \
  $(if $(SPARE_PLAN),--plan $(3)/spare_cells.rpt)
spare_planted  = python3 tests/spare/spare_case.py drop --def $(2)/6_final.def $(SPARE_LEFS) \
  --out $(SPARE_PLANTED)/$(1).def && \
  ! python3 flow/spares.py --def $(SPARE_PLANTED)/$(1).def $(SPARE_LEFS) --level $(1) \
  > $(SPARE_PLANTED)/$(1).log 2>&1 && \
  grep -q '^spares: $(1): FAIL, [0-9,]* of [0-9,]* registers farther than 20 um' $(SPARE_PLANTED)/$(1).log

.PHONY: spare-distance spare-distance-planted test-spare-distance spare-pictures spare-lists
spare-distance:
	@failed=""; \
	$(call spare_distance,lttpr_lane,$(LANE),$(LANE_REP)) || failed="$$failed lttpr_lane"; \
	$(call spare_distance,lttpr,$(TOP),$(TOP_REP)) || failed="$$failed lttpr"; \
	if [ -n "$$failed" ]; then echo "spare-distance: failed:$$failed"; exit 1; fi

spare-distance-planted:
	@mkdir -p $(SPARE_PLANTED)
	$(call spare_planted,lttpr_lane,$(LANE))
	$(call spare_planted,lttpr,$(TOP))
	@echo "spare-distance-planted: the check fails on each level with its most needed spare group taken out"

# The check must reject tests/cases/spare_reach.def, whose register far_q
# lies 25.35 um from the nearest spare gate, with a tie cell of another
# group beside it. Its spare flop is not counted as a register.
test-spare-distance:
	@mkdir -p $(BUILD)
	! python3 flow/spares.py --def tests/cases/spare_reach.def $(SPARE_LEFS) --level spare_reach \
	  > $(BUILD)/test_spare_distance.log 2>&1
	grep -q 'worst register far_q at (45.67, 10.39) um, 25.35 um from spare_g00_flop_0' \
	  $(BUILD)/test_spare_distance.log
	grep -q 'spare_reach: FAIL, 1 of 4 registers farther than 20 um' $(BUILD)/test_spare_distance.log
	! python3 flow/spares.py --def tests/cases/spare_reach.def $(SPARE_LEFS) --level spare_reach \
	  --plan tests/cases/spare_reach_plan.rpt > $(BUILD)/test_spare_plan.log 2>&1
	grep -q 'spare_reach: plan: 1 nand2 cells against 2 planned' $(BUILD)/test_spare_plan.log
	@echo "test-spare-distance: the check rejects tests/cases/spare_reach.def, and its spares against a plan with one NAND2 more"

# Each level's routed layout with its spare cells marked, beside its DEF
spare-pictures:
	$(PYTHON_EXE) flow/eco_picture.py --gds $(LANE)/6_final.gds --def $(LANE)/6_final.def $(SPARE_LEFS) \
	  --mark 'spare_*' --png $(LANE)/6_final_spares.png
	$(PYTHON_EXE) flow/eco_picture.py --gds $(TOP)/6_final.gds --def $(TOP)/6_final.def $(SPARE_LEFS) \
	  --mark 'spare_*' --png $(TOP)/6_final_spares.png --width 1600

# The spare-cell list of each level, in the hand-off folder when
# HANDOFF_SPARES is set (release 1.3 on)
HANDOFF_SPARES ?=

spare_list = python3 flow/handoff.py --run $(RUN_NAME) spares --level $(1) --def $(2)/6_final.def $(SPARE_LEFS) \
  --out $(HANDOFF)/$(1)/$(1)_spares.tsv

spare-lists:
	mkdir -p $(HANDOFF)/lttpr_lane $(HANDOFF)/lttpr
	$(call spare_list,lttpr_lane,$(LANE))
	$(call spare_list,lttpr,$(TOP))

# ============================================================================
# Spare cells: test layouts
# ============================================================================
# Until layouts with spares exist, spare-case plants spare groups on a grid
# into copies of the routed levels' DEFs and netlists, and test-spares runs
# the spare targets on them. The scan flush must pass there and list each
# spare flop. The unchained run adds, in a copy of each level's netlist, a
# register on no chain and a flop with a spare name on a functional clock,
# and passes only when the scan check fails on both.
SPARE_CASE := $(BUILD)/spare_case

spare_case = python3 tests/spare/spare_case.py plant --def $(2)/6_final.def $(SPARE_LEFS) $(4) \
  --netlist $(2)/6_final.v --module $(1) --out-netlist $(SPARE_CASE)/$(1)/$(3).v

scan_unchained = ! BUILD=$(SPARE_CASE) tests/scan/run_scan_shift.sh $(1) --stage 6_unchained \
  > $(SPARE_CASE)/scan_unchained_$(1).log 2>&1 && \
  grep -q '$(1) register planted_unchained_q (SDFHx1_ASAP7_75t_R) is on no chain' \
  $(SPARE_CASE)/scan_unchained_$(1).log && \
  grep -q '$(1) spare_g00_flop_9 (SDFHx1_ASAP7_75t_R) carries a spare name but is not a tied spare flop: CLK on' \
  $(SPARE_CASE)/scan_unchained_$(1).log && \
  grep -q '$(1) spare_g00_flop_8 (SDFHx1_ASAP7_75t_R) carries a spare name but is not a tied spare flop: SI open' \
  $(SPARE_CASE)/scan_unchained_$(1).log

.PHONY: spare-case test-spares scan-shift-spares scan-shift-unchained scan-shift-planted
spare-case:
	rm -rf $(SPARE_CASE) && mkdir -p $(SPARE_CASE)/lttpr_lane $(SPARE_CASE)/lttpr
	$(call spare_case,lttpr_lane,$(LANE),6_final,--out-def $(SPARE_CASE)/lttpr_lane/6_final.def)
	$(call spare_case,lttpr,$(TOP),6_final,--out-def $(SPARE_CASE)/lttpr/6_final.def)
	$(call spare_case,lttpr_lane,$(LANE),6_unchained,--unchained)
	$(call spare_case,lttpr,$(TOP),6_unchained,--unchained)
	cp $(LANE)/scan_chains.tsv $(SPARE_CASE)/lttpr_lane/
	cp $(TOP)/scan_chains.tsv $(SPARE_CASE)/lttpr/
	ln -s $(abspath $(LANE)/6_final.gds) $(SPARE_CASE)/lttpr_lane/6_final.gds
	ln -s $(abspath $(TOP)/6_final.gds) $(SPARE_CASE)/lttpr/6_final.gds

test-spares: spare-case
	$(MAKE) --no-print-directory BUILD=$(SPARE_CASE) HANDOFF=$(SPARE_CASE)/handoff SPARE_PLAN= \
	  spare-distance spare-distance-planted spare-lists spare-pictures
	$(MAKE) --no-print-directory scan-shift-spares scan-shift-unchained
	@echo "test-spares: every spare target passed on the planted layouts in $(SPARE_CASE)"

scan-shift-spares:
	BUILD=$(SPARE_CASE) tests/scan/run_scan_shift.sh lane --stage 6_final | tee $(SPARE_CASE)/scan_lane.log
	grep -q 'lane spare flop spare_g00_flop_0, off the chains: spare for metal-only fixes' $(SPARE_CASE)/scan_lane.log
	BUILD=$(SPARE_CASE) tests/scan/run_scan_shift.sh top --stage 6_final | tee $(SPARE_CASE)/scan_top.log
	grep -q 'top spare flop spare_g00_flop_0, off the chains: spare for metal-only fixes' $(SPARE_CASE)/scan_top.log

# On a release laid out with spares, the unchained registers go into copies
# of its own routed netlists, and the scan check must fail on them.
scan-shift-planted:
	rm -rf $(SPARE_CASE) && mkdir -p $(SPARE_CASE)/lttpr_lane $(SPARE_CASE)/lttpr
	$(call spare_case,lttpr_lane,$(LANE),6_unchained,--unchained)
	$(call spare_case,lttpr,$(TOP),6_unchained,--unchained)
	cp $(LANE)/scan_chains.tsv $(SPARE_CASE)/lttpr_lane/
	cp $(TOP)/scan_chains.tsv $(SPARE_CASE)/lttpr/
	ln -s $(abspath $(LANE)/6_final.gds) $(SPARE_CASE)/lttpr_lane/6_final.gds
	ln -s $(abspath $(TOP)/6_final.gds) $(SPARE_CASE)/lttpr/6_final.gds
	$(MAKE) --no-print-directory scan-shift-unchained

scan-shift-unchained:
	$(call scan_unchained,lane)
	$(call scan_unchained,top)
	@echo "scan-shift-unchained: the scan check fails on a register off the chains, an untied spare flop and one with an open input"

# ============================================================================
# README picture
# ============================================================================
# doc/images/lttpr.png is generated here from the routed top.
.PHONY: readme-picture
readme-picture: $(TOP)/6_final.def
	$(call picture,$<,$(SRAM_LEF) $(LANE)/lttpr_lane.lef,0.25)
	cp $(<:.def=.png) doc/images/lttpr.png

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty at SS, TT and FF, routed database, netlist, SPEF of each
# corner and both modes' SDC of each level, with reports and a manifest. The
# netlists and SPEFs are sign-off's, which flat timing and the read-back
# read, so the sign-off runs of both levels, flat timing and the read-back
# must come first. The top's timing views are written one corner a session,
# as the lane's, with the lane's and the SRAM's views of that corner loaded.
HANDOFF  ?= $(BUILD)/handoff-1.0
RUN_NAME ?= $(shell git rev-parse --short HEAD)

TOP_VIEWS := $(TOP)/routed/lttpr.lef $(foreach corner,SS TT FF,$(TOP)/routed/lttpr_$(corner).lib)

write_top_view = echo "views: routed lttpr $(1)" && VIEW_CORNER=$(1) \
  VIEW_LIBS="$(2) $(SRAM_LIB) $(LANE)/routed/lttpr_lane_$(1).lib" \
  VIEW_DB=$(TOP_ECO_RES)/6_final.odb VIEW_SPEF=$(TOP_ECO_RES)/6_final.spef VIEW_SDC=$(TOP_SDC) \
  VIEW_DIR=$(TOP)/routed VIEW_LEF=$(3) LTTPR_VIEWS=1 FLOW_HOME=$(FLOW_HOME) \
  $(PNR_RUN) flow/write_views.tcl > $(TOP)/routed/views_$(1).log 2>&1

$(TOP_VIEWS) &: $(TOP)/6_final.def $(LANE_ROUTED_VIEWS) flow/write_views.tcl
	@mkdir -p $(TOP)/routed
	@$(call write_top_view,SS,$(SS_LIBS),$(TOP)/routed/lttpr.lef)
	@$(call write_top_view,TT,$(TT_LIBS),)
	@$(call write_top_view,FF,$(FF_LIBS),)

# One level's files: its name, its flow folder, its routed database, its
# views folder, its functional SDC and its shift SDC
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
  cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(3)/6_final.odb $(HANDOFF)/$(1)/$(1).odb && \
  cp $(BUILD)/signoff/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v && \
  $(foreach corner,SS TT FF,cp $(BUILD)/signoff/$(1)/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
  cp $(4)/$(1).lef $(foreach corner,SS TT FF,$(4)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/ && \
  cp $(5) $(HANDOFF)/$(1)/$(1).func.sdc && cp $(6) $(HANDOFF)/$(1)/$(1).shift.sdc

.PHONY: handoff-release-1.0 handoff-files
handoff-release-1.0:
	$(MAKE) --no-print-directory handoff-files

handoff-files: $(LANE)/6_final.gds $(LANE_ROUTED_VIEWS) $(TOP)/6_final.gds $(TOP_VIEWS)
	rm -rf $(HANDOFF)
	$(call handoff_level,lttpr_lane,$(LANE),$(LANE_RES),$(LANE)/routed,$(LANE_SDC),$(LANE_SHIFT_SDC))
	$(call handoff_level,lttpr,$(TOP),$(TOP_ECO_RES),$(TOP)/routed,$(TOP_SDC),$(TOP_SHIFT_SDC))
	python3 flow/handoff.py --run $(RUN_NAME) reports --out $(HANDOFF)/reports \
	  --lane-summary $(LANE)/6_final_summary.txt --top-summary $(TOP)/6_final_summary.txt \
	  --flat-results $(foreach corner,SS TT FF,$(foreach mode,func shift,$(TOP)/flat/flat_$(corner)_$(mode).tsv)) \
	  --lane-signoff $(SIGNOFF_LANE) --top-signoff $(SIGNOFF_TOP) --lane-def $(LANE)/6_final.def \
	  --lane-gds $(LANE)/6_final.gds --top-def $(TOP)/6_final.def --top-gds $(TOP)/6_final.gds $(SPARE_LEFS)
	cp $(READBACK)/readback.rst $(HANDOFF)/reports/
	$(if $(HANDOFF_SPARES),$(call spare_list,lttpr_lane,$(LANE)) && $(call spare_list,lttpr,$(TOP)))
	python3 flow/handoff.py --run $(RUN_NAME) manifest --folder $(HANDOFF) --out $(HANDOFF)/manifest.tsv
	ls -lR $(HANDOFF)

# ============================================================================
# Read-back of the hand-off views
# ============================================================================
# The top is timed as integration will time it, on its own netlist and SPEF
# with the lane's Liberty views, and again flat, at each corner in both
# modes. Worst setup and hold slack by capture clock must agree within
# READBACK_MARGIN ps, unless the table explains the difference. The lane's
# views are characterized on the flow's parasitics and sign-off's flat
# timing reads sign-off's own, which differ by a few ps on a boundary path.
READBACK        := $(TOP)/readback
READBACK_MARGIN := 10
LANE_INSERTION  := 350
READBACK_JOBS   ?= 4

# Release 1.0's lane views hold func alone: a view of shift timed with one
# clk_test on all clock pins tied every arc to clk_core and lost the
# common-path credit of the clk_test branches, reading up to 125 ps worse
# than flat timing at SS. Release 1.2's views join a shift view with a
# clk_test on each clock pin, and both modes are compared.
.PHONY: handoff-readback test-handoff-readback
handoff-readback: $(LANE_ROUTED_VIEWS)
	python3 flow/readback.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --top-spef '$(SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --lane-netlist $(SIGNOFF_LANE)/layout/final.v --lane-spef '$(SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  --lane-lib '$(LANE)/routed/lttpr_lane_{corner}.lib' --modes "$(LANE_VIEW_MODES)" \
	  --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) \
	  $(FLAT_CORNERS) --margin $(READBACK_MARGIN) --max-insertion $(LANE_INSERTION) --jobs $(READBACK_JOBS) \
	  --run $(RUN_NAME) --out $(READBACK) --table $(READBACK)/readback.rst

# The comparison must reject tests/cases/readback_skewed.tsv, whose lane
# hold figure at FF in func is 14 ps better in the hierarchical view.
test-handoff-readback:
	@mkdir -p $(BUILD)
	! python3 flow/readback.py --corner FF --margin $(READBACK_MARGIN) --max-insertion $(LANE_INSERTION) \
	  --results tests/cases/readback_skewed.tsv > $(BUILD)/test_handoff_readback.log 2>&1
	grep -q 'FF func hold lane register clk_core: +14.0 ps, over 10 ps' $(BUILD)/test_handoff_readback.log
	@echo "test-handoff-readback: the comparison rejects tests/cases/readback_skewed.tsv"

# ============================================================================
# Full sign-off
# ============================================================================
# Release 1.0: every level from a clean build to GDS, the sign-off command
# on the lane and then on the top, and the project's own checks on the
# routed results. Every part runs, and the target fails if any part failed.
# The sign-off of the current release is 'make signoff', at the end.
SIGNOFF_PARTS := signoff-lane-full signoff-top-full scan-shift-routed reset-x-check lane-clock-balance \
  top-clock-plan flat-timing clock-targets targets handoff-readback handoff-files \
  $(if $(SPARE_CELLS),spare-distance spare-distance-planted scan-shift-planted)

.PHONY: signoff-release-1.0 signoff-parts signoff-lane-full signoff-top-full scan-shift-routed
signoff-release-1.0:
	$(MAKE) --no-print-directory signoff-parts

signoff-parts: $(LANE)/6_final.gds $(TOP)/6_final.gds
	@failed=""; for part in $(SIGNOFF_PARTS); do $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "signoff-parts: failed:$$failed"; exit 1; fi; \
	echo "signoff-parts: all parts passed"

# A run after a change that moves the recorded figures gives
# SIGNOFF_RECORD=--record and its runs/signoff.csv is committed; every
# other run is held to that file.
SIGNOFF_RECORD ?=


signoff-lane-full: $(LANE)/6_final.gds $(LANE_ROUTED_VIEWS)
	signoff run $(LANE_TOML) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/lttpr_lane

signoff-top-full: $(TOP)/6_final.gds
	signoff run $(TOP_TOML) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/lttpr

scan-shift-routed: $(LANE)/6_final.def $(TOP)/6_final.def
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top SCAN_STAGE=6_final

# ============================================================================
# ECO of release 1.1: sources
# ============================================================================
# Release 1.0's RTL and bench stay as they are. The ECO's patches in eco/
# apply in name order to a copy of rtl/ and tb/, which every ECO step reads.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO)/keys/src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# ============================================================================
# ECO: lane synthesis of the patched RTL
# ============================================================================
ECO_LANE := $(ECO)/lttpr_lane

$(ECO_LANE)/keys/synth.key: $(ECO)/keys/src.key FORCE
	@$(call stage_key,$< $(LANE_SDC) tools/synth.tcl "$(SS_LIBS)" "$(DONT_USE)")

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/keys/synth.key | $(ECO_SRC)/patched
	@echo "synthesis: lttpr_lane ECO, log $(ECO_LANE)/synth.log"
	@rm -rf $(ECO_LANE)/synth
	@mkdir -p $(ECO_LANE)/synth
	@SYNTH_TOP=lttpr_lane SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR="$(SDC_HELPERS)" \
	SYNTH_OUT=$(ECO_LANE)/synth SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS= SYNTH_DONT_USE="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) > $(ECO_LANE)/synth.log 2>&1
	cp $(ECO_LANE)/synth/lttpr_lane.v $@

.PHONY: eco-lane-synth
eco-lane-synth: $(ECO_LANE)/1_synth.v

# ============================================================================
# ECO: lane layout
# ============================================================================
# The changed cones go into the released routed lane by eco_functional.tcl,
# whose result is finished as the lane's flow in a folder of its own. Ports,
# pins, outline, grid and clock tree are held, so the lane's LEF must equal
# the released one.
ECO_LANE_SDC   ?= constraints/eco/lttpr_lane.func.sdc
ECO_LANE_ORFS  := $(ECO_LANE)/orfs
ECO_LANE_RES   := $(call results,$(ECO_LANE_ORFS),lttpr_lane)
ECO_LANE_REP   := $(call reports,$(ECO_LANE_ORFS),lttpr_lane)
ECO_LANE_PORTS := tx_data[*]

ECO_LANE_FLOW = $(call orfs,lttpr_lane,$(1),FLOW_SDC=$(abspath $(ECO_LANE_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_LANE)/1_synth.v) $(2))

$(ECO_LANE)/keys/layout.key: $(ECO_LANE)/keys/synth.key $(LANE)/keys/route.key FORCE
	@$(call stage_key,$^ $(ECO_LANE_SDC) flow/eco_cones.py flow/eco_functional.tcl flow/eco_write_sdc.tcl \
	  flow/lane_final_report.tcl "$(ECO_LANE_PORTS)")

$(ECO_LANE)/6_final.def: $(ECO_LANE)/keys/layout.key | $(ECO_LANE)/1_synth.v $(LANE)/6_final.def
	rm -rf $(ECO_LANE_ORFS)
	mkdir -p $(ECO_LANE_RES)
	python3 flow/eco_cones.py --new $(ECO_LANE)/1_synth.v --old $(LANE)/6_final.v \
	  $(foreach lib,$(SS_LIBS),--lib $(lib)) --port '$(ECO_LANE_PORTS)' \
	  --out $(ECO_LANE)/edits.tcl --report $(ECO_LANE)/edits.txt
	$(call ECO_LANE_FLOW,$(ECO_LANE_ORFS),run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_BASE=$(abspath $(LANE_RES)) ECO_EDITS=$(abspath $(ECO_LANE)/edits.tcl) \
	  ECO_SDC=$(abspath $(ECO_LANE_SDC))) > /dev/null
	$(call ECO_LANE_FLOW,$(ECO_LANE_ORFS),run RUN_SCRIPT=$(CURDIR)/flow/eco_write_sdc.tcl \
	  RUN_LOG_NAME_STEM=6_eco_sdc ECO_SDC=$(abspath $(ECO_LANE_SDC))) > /dev/null
	$(call ECO_LANE_FLOW,$(ECO_LANE_ORFS),do-6_final.sdc do-6_report)
	cp $(ECO_LANE_RES)/6_final.v $(ECO_LANE_RES)/6_final.spef $(ECO_LANE_REP)/6_final_timing.rpt \
	  $(ECO_LANE_REP)/6_eco_functional.rpt $(ECO_LANE)/
	cat $(ECO_LANE_REP)/6_eco_functional.rpt $(ECO_LANE_REP)/6_final_summary.txt
	cp $(ECO_LANE_REP)/6_final_summary.txt $(ECO_LANE)/
	cp $(ECO_LANE_RES)/6_final.def $@

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.def
	$(call ECO_LANE_FLOW,$(ECO_LANE_ORFS),do-gds)
	cp $(ECO_LANE_RES)/6_final.gds $@

.PHONY: eco-lane eco-lane-gds
eco-lane: $(ECO_LANE)/6_final.def
eco-lane-gds: $(ECO_LANE)/6_final.gds

# Views of the ECO lane, one corner a session as for the released lane. Its
# abstract must equal the released one: the top's floorplan and routing
# stand on it.
ECO_LANE_VIEWS := $(ECO_LANE)/routed/lttpr_lane.lef $(foreach corner,SS TT FF,$(ECO_LANE)/routed/lttpr_lane_$(corner).lib)

write_eco_lane_view = echo "views: ECO lttpr_lane $(1)" && VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  VIEW_DB=$(ECO_LANE_RES)/6_final.odb VIEW_SPEF=$(ECO_LANE_RES)/6_final.spef VIEW_SDC=$(LANE_SDC) \
  VIEW_DIR=$(ECO_LANE)/routed VIEW_LEF=$(3) LTTPR_VIEWS=1 FLOW_HOME=$(FLOW_HOME) \
  $(PNR_RUN) flow/write_views.tcl > $(ECO_LANE)/routed/views_$(1).log 2>&1

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/6_final.def flow/write_views.tcl | $(LANE_ROUTED_VIEWS)
	@mkdir -p $(ECO_LANE)/routed
	@$(call write_eco_lane_view,SS,$(SS_LIBS),$(ECO_LANE)/routed/lttpr_lane.lef)
	@$(call write_eco_lane_view,TT,$(TT_LIBS),)
	@$(call write_eco_lane_view,FF,$(FF_LIBS),)
	cmp $(LANE)/routed/lttpr_lane.lef $(ECO_LANE)/routed/lttpr_lane.lef

.PHONY: eco-lane-views
eco-lane-views: $(ECO_LANE_VIEWS)

# ============================================================================
# ECO: top synthesis of the patched RTL
# ============================================================================
ECO_TOP := $(ECO)/lttpr

$(ECO_TOP)/keys/synth.key: $(ECO)/keys/src.key FORCE
	@$(call stage_key,$< $(TOP_SDC) tools/synth.tcl "$(SS_LIBS)" "$(DONT_USE)" $(LANE)/routed/lttpr_lane_SS.lib)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/keys/synth.key | $(ECO_SRC)/patched $(LANE_ROUTED_VIEWS)
	@echo "synthesis: lttpr ECO, log $(ECO_TOP)/synth.log"
	@rm -rf $(ECO_TOP)/synth
	@mkdir -p $(ECO_TOP)/synth
	@SYNTH_TOP=lttpr SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR="$(SDC_HELPERS)" \
	SYNTH_OUT=$(ECO_TOP)/synth SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB) $(LANE)/routed/lttpr_lane_SS.lib" \
	SYNTH_DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) > $(ECO_TOP)/synth.log 2>&1
	cp $(ECO_TOP)/synth/lttpr.v $@

.PHONY: eco-top-synth
eco-top-synth: $(ECO_TOP)/1_synth.v

# ============================================================================
# ECO: top layout
# ============================================================================
# The released top, after its own timing ECO, takes the changed cones of the
# patched RTL as the lane does, over the ECO lane's views and GDS. The new
# registers of TX start control are clocked from the leaf net of its TX
# start register, and deskew's new one from that of its state register,
# and each is placed beside that register.
ECO_TOP_SDC   ?= constraints/eco/lttpr.func.sdc
ECO_TOP_ORFS  := $(ECO_TOP)/orfs
ECO_TOP_RES   := $(call results,$(ECO_TOP_ORFS),lttpr)
ECO_TOP_REP   := $(call reports,$(ECO_TOP_ORFS),lttpr)
ECO_TOP_REGISTERS := u_tx_start.ready_all_q* u_tx_start.tx_start_q* u_tx_start.aligned_q* \
  u_tx_start.fill_seen_q* u_tx_start.blank_q* u_tx_start.u_aligned_sync.* deskew_aligned_q*
ECO_TOP_CLOCKS    := u_tx_start.*=u_tx_start.tx_start_q$$_SDFF_PP0_/CLK \
  deskew_aligned_q*=u_deskew_control.state_q[0]$$_SDFFE_PP0P_/CLK

# The change's hold binds in shift, where clk_core and clk_tx are one clock:
# the top's change is timed there, and an endpoint of it under the margin
# (ps at FF) gets delay cells.
ECO_HOLD_MARGIN := 15
ECO_HOLD_CELL   := HB4xp67_ASAP7_75t_R
ECO_HOLD_CELLS  := 6

ECO_TOP_FLOW = $(call orfs,lttpr,$(1),FLOW_SDC=$(abspath $(ECO_TOP_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP)/1_synth.v) LANE_VIEW_DIR=$(abspath $(ECO_TOP)/lane_routed) \
  LANE_GDS=$(abspath $(ECO_LANE)/6_final.gds) $(2))

$(ECO_TOP)/lane_routed/lttpr_lane.lef: $(ECO_LANE_VIEWS) $(ECO_LANE)/6_final.gds flow/clip_abstract.py
	rm -rf $(@D)
	mkdir -p $(@D) && python3 flow/clip_abstract.py $(ECO_LANE)/routed/lttpr_lane.lef $@
	ln -sf $(foreach corner,SS TT FF,$(abspath $(ECO_LANE))/routed/lttpr_lane_$(corner).lib) \
	  $(abspath $(ECO_LANE)/6_final.gds) $(@D)/
	cmp $@ $(TOP)/lane_routed/lttpr_lane.lef

$(ECO_TOP)/keys/layout.key: $(ECO_TOP)/keys/synth.key $(TOP)/keys/route.key $(ECO_LANE)/keys/layout.key FORCE
	@$(call stage_key,$^ $(ECO_TOP_SDC) $(TOP_SHIFT_SDC) flow/eco_cones.py flow/eco_functional.tcl \
	  flow/eco_write_sdc.tcl "$(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL) $(ECO_HOLD_CELLS)" \
	  flow/top_final_report.tcl flow/top_clock_levels.tcl "$(ECO_TOP_REGISTERS)" "$(ECO_TOP_CLOCKS)")

$(ECO_TOP)/6_final.def: $(ECO_TOP)/keys/layout.key | $(ECO_TOP)/1_synth.v $(TOP)/6_final.def \
  $(ECO_TOP)/lane_routed/lttpr_lane.lef
	rm -rf $(ECO_TOP_ORFS)
	mkdir -p $(ECO_TOP_RES)
	python3 flow/eco_cones.py --new $(ECO_TOP)/1_synth.v --old $(TOP)/6_final.v \
	  $(foreach lib,$(SS_LIBS) $(SRAM_LIB) $(ECO_LANE)/routed/lttpr_lane_SS.lib,--lib $(lib)) \
	  $(foreach register,$(ECO_TOP_REGISTERS),--register '$(register)') \
	  $(foreach clock,$(ECO_TOP_CLOCKS),--clock '$(clock)') \
	  --out $(ECO_TOP)/edits.tcl --report $(ECO_TOP)/edits.txt
	$(call ECO_TOP_FLOW,$(ECO_TOP_ORFS),run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_BASE=$(abspath $(TOP_ECO_RES)) ECO_EDITS=$(abspath $(ECO_TOP)/edits.tcl) \
	  ECO_SDC=$(abspath $(ECO_TOP_SDC)) ECO_TIMING_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_CELLS=$(ECO_HOLD_CELLS) \
	  ECO_LEVELS_SDC=$(abspath $(TOP_SHIFT_SDC))) > /dev/null
	$(call ECO_TOP_FLOW,$(ECO_TOP_ORFS),run RUN_SCRIPT=$(CURDIR)/flow/eco_write_sdc.tcl \
	  RUN_LOG_NAME_STEM=6_eco_sdc ECO_SDC=$(abspath $(ECO_TOP_SDC))) > /dev/null
	$(call ECO_TOP_FLOW,$(ECO_TOP_ORFS),do-6_final.sdc do-6_report)
	cp $(ECO_TOP_RES)/6_final.v $(ECO_TOP_RES)/6_final.spef $(ECO_TOP_REP)/6_final_timing.rpt \
	  $(ECO_TOP_REP)/6_final_levels.rpt $(ECO_TOP_REP)/6_eco_after.rpt $(ECO_TOP_REP)/6_eco_functional.rpt $(ECO_TOP)/
	cat $(ECO_TOP_REP)/6_eco_functional.rpt $(ECO_TOP_REP)/6_final_summary.txt
	cp $(ECO_TOP_REP)/6_final_summary.txt $(ECO_TOP)/
	cp $(ECO_TOP_RES)/6_final.def $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def
	$(call ECO_TOP_FLOW,$(ECO_TOP_ORFS),do-gds)
	cp $(ECO_TOP_RES)/6_final.gds $@

.PHONY: eco-top eco-top-gds
eco-top: $(ECO_TOP)/6_final.def
eco-top-gds: $(ECO_TOP)/6_final.gds

# ============================================================================
# ECO: sign-off of release 1.1
# ============================================================================
# The sign-off command on the ECO lane and then on the ECO top, and the
# project's own checks on the ECO layouts, as for release 1.0. Every part
# runs, and the target fails if any part failed.
ECO_SIGNOFF      := $(ECO)/signoff
ECO_SIGNOFF_LANE := $(ECO_SIGNOFF)/lttpr_lane_eco
ECO_SIGNOFF_TOP  := $(ECO_SIGNOFF)/lttpr_eco

ECO_SIGNOFF_PARTS := eco-signoff-lane eco-signoff-top eco-scan-shift eco-reset-x eco-lane-clock-balance \
  eco-top-clock-plan eco-flat-timing eco-clock-targets eco-targets eco-handoff-readback handoff-release-1.1

.PHONY: signoff-release-1.1 eco-signoff-lane eco-signoff-top
signoff-release-1.1: $(ECO_LANE)/6_final.gds $(ECO_LANE_VIEWS) $(ECO_TOP)/6_final.gds
	@failed=""; for part in $(ECO_SIGNOFF_PARTS); do $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "signoff-release-1.1: failed:$$failed"; exit 1; fi; \
	echo "signoff-release-1.1: all parts passed"

eco-signoff-lane: $(ECO_LANE)/6_final.gds $(ECO_LANE_VIEWS) $(LANE)/6_final.def
	signoff run signoff/lttpr_lane_eco.toml $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_LANE)

eco-signoff-top: $(ECO_TOP)/6_final.gds $(TOP)/6_final.def
	signoff run signoff/lttpr_eco.toml $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_TOP)

# ============================================================================
# ECO: own checks on the ECO layouts
# ============================================================================
# The scan chains are those of release 1.0: the ECO adds no scan flop, so
# its twelve plain flops at the top stay off the chains and are listed.
.PHONY: eco-scan-shift eco-reset-x eco-lane-clock-balance eco-top-clock-plan eco-flat-timing \
  eco-clock-targets eco-targets eco-handoff-readback
eco-scan-shift: $(ECO_LANE)/6_final.def $(ECO_TOP)/6_final.def
	cp $(LANE)/scan_chains.tsv $(ECO_LANE)/
	cp $(TOP)/scan_chains.tsv $(ECO_TOP)/
	BUILD=$(ECO) tests/scan/run_scan_shift.sh lane --stage 6_final
	BUILD=$(ECO) tests/scan/run_scan_shift.sh top --stage 6_final \
	  --plain-reason "plain flop added by the metal ECO of release 1.1, which kept release 1.0's chains"

# The four-state reset check on the patched RTL, and on a copy of it whose
# TX port gate is taken out, which it must catch.
ECO_RESET_X = BUILD=$(ECO) DESIGN_JSON=designs/lttpr_eco.json TX_GATE_ENABLE=port_enable tests/reset/run_reset_x.sh

eco-reset-x: $(ECO_SRC)/patched
	$(ECO_RESET_X)
	$(ECO_RESET_X) --ungated tx

eco-lane-clock-balance: $(ECO_LANE)/6_final.def
	python3 flow/clock_balance.py --def $< --spef $(ECO_LANE)/6_final.spef --sdc $(LANE_SDC) \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --corner "SS=$(SS_LIBS)" --corner "FF=$(FF_LIBS)" \
	  --out $(ECO_LANE)/clock_latency.tsv --table $(ECO_LANE)/clock_balance.rst $(LANE_CLOCK_LIMITS)

eco-top-clock-plan: $(ECO_TOP)/6_final.def
	python3 flow/clock_plan.py $(ECO_TOP)/6_final_levels.rpt $(ECO_TOP)/6_eco_after.rpt

eco-flat-timing:
	python3 flow/flat_timing.py --top-netlist $(ECO_SIGNOFF_TOP)/layout/final.v \
	  --top-spef '$(ECO_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --lane-netlist $(ECO_SIGNOFF_LANE)/layout/final.v --lane-spef '$(ECO_SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  --sdc func=$(ECO_TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) $(FLAT_CORNERS) \
	  --out $(ECO_TOP)/flat --table $(ECO_TOP)/flat/hold_table.rst

eco-clock-targets:
	python3 flow/clock_targets.py --top-netlist $(ECO_SIGNOFF_TOP)/layout/final.v \
	  --top-spef '$(ECO_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --lane-netlist $(ECO_SIGNOFF_LANE)/layout/final.v --lane-spef '$(ECO_SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  --sdc $(ECO_TOP_SDC) --corner "SS=$(SS_LIBS) $(SRAM_LIB)" --corner "FF=$(FF_LIBS) $(SRAM_LIB)" \
	  $(CLOCK_LIMITS) --out $(ECO_TOP)/clocks --table $(ECO_TOP)/clocks/clock_targets.rst

# The lane's floorplan figure is that of the released placement, which the
# ECO keeps.
eco-targets:
	@mkdir -p $(ECO)/targets
	python3 flow/check_targets.py --lane-def $(ECO_LANE)/6_final.def --lane-placed $(LANE)/3_place.def \
	  --top-def $(ECO_TOP)/6_final.def --lane-lef $(ECO_TOP)/lane_routed/lttpr_lane.lef $(TARGETS_LEFS) \
	  --settings flow/lttpr_lane.mk --lane-summary $(ECO_LANE)/6_final_summary.txt \
	  --top-summary $(ECO_TOP)/6_final_summary.txt --lane-signoff $(ECO_SIGNOFF_LANE) \
	  --top-signoff $(ECO_SIGNOFF_TOP) --table $(ECO)/targets/targets.rst

ECO_READBACK := $(ECO_TOP)/readback

eco-handoff-readback: $(ECO_LANE_VIEWS)
	python3 flow/readback.py --top-netlist $(ECO_SIGNOFF_TOP)/layout/final.v \
	  --top-spef '$(ECO_SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --lane-netlist $(ECO_SIGNOFF_LANE)/layout/final.v --lane-spef '$(ECO_SIGNOFF_LANE)/parasitics/{corner}.spef' \
	  --lane-lib '$(ECO_LANE)/routed/lttpr_lane_{corner}.lib' --modes func --sdc func=$(ECO_TOP_SDC) \
	  $(FLAT_CORNERS) --margin $(READBACK_MARGIN) --max-insertion $(LANE_INSERTION) --jobs $(READBACK_JOBS) \
	  --run $(RUN_NAME) --out $(ECO_READBACK) --table $(ECO_READBACK)/readback.rst

# ============================================================================
# ECO: hand-off views
# ============================================================================
# As for release 1.0, from the ECO layouts, their sign-off runs and the ECO
# constraints, with the read-back's table and a manifest.
ECO_HANDOFF   := $(BUILD)/handoff-1.1
ECO_TOP_VIEWS := $(ECO_TOP)/routed/lttpr.lef $(foreach corner,SS TT FF,$(ECO_TOP)/routed/lttpr_$(corner).lib)

write_eco_top_view = echo "views: ECO lttpr $(1)" && VIEW_CORNER=$(1) \
  VIEW_LIBS="$(2) $(SRAM_LIB) $(ECO_LANE)/routed/lttpr_lane_$(1).lib" \
  VIEW_DB=$(ECO_TOP_RES)/6_final.odb VIEW_SPEF=$(ECO_TOP_RES)/6_final.spef VIEW_SDC=$(ECO_TOP_SDC) \
  VIEW_DIR=$(ECO_TOP)/routed VIEW_LEF=$(3) LTTPR_VIEWS=1 FLOW_HOME=$(FLOW_HOME) \
  $(PNR_RUN) flow/write_views.tcl > $(ECO_TOP)/routed/views_$(1).log 2>&1

$(ECO_TOP_VIEWS) &: $(ECO_TOP)/6_final.def $(ECO_LANE_VIEWS) flow/write_views.tcl
	@mkdir -p $(ECO_TOP)/routed
	@$(call write_eco_top_view,SS,$(SS_LIBS),$(ECO_TOP)/routed/lttpr.lef)
	@$(call write_eco_top_view,TT,$(TT_LIBS),)
	@$(call write_eco_top_view,FF,$(FF_LIBS),)

# One level's files: its name, its ECO folder, its routed database folder,
# its sign-off run and its functional SDC
eco_handoff_level = mkdir -p $(ECO_HANDOFF)/$(1) && \
  cp $(2)/6_final.gds $(ECO_HANDOFF)/$(1)/$(1).gds && \
  cp $(3)/6_final.odb $(ECO_HANDOFF)/$(1)/$(1).odb && \
  cp $(4)/layout/final.v $(ECO_HANDOFF)/$(1)/$(1).v && \
  $(foreach corner,SS TT FF,cp $(4)/parasitics/$(corner).spef $(ECO_HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
  cp $(2)/routed/$(1).lef $(foreach corner,SS TT FF,$(2)/routed/$(1)_$(corner).lib) $(ECO_HANDOFF)/$(1)/ && \
  cp $(5) $(ECO_HANDOFF)/$(1)/$(1).func.sdc && cp constraints/$(1).shift.sdc $(ECO_HANDOFF)/$(1)/

.PHONY: handoff-release-1.1
handoff-release-1.1: $(ECO_LANE)/6_final.gds $(ECO_LANE_VIEWS) $(ECO_TOP)/6_final.gds $(ECO_TOP_VIEWS)
	rm -rf $(ECO_HANDOFF)
	$(call eco_handoff_level,lttpr_lane,$(ECO_LANE),$(ECO_LANE_RES),$(ECO_SIGNOFF_LANE),$(ECO_LANE_SDC))
	$(call eco_handoff_level,lttpr,$(ECO_TOP),$(ECO_TOP_RES),$(ECO_SIGNOFF_TOP),$(ECO_TOP_SDC))
	python3 flow/handoff.py --run $(RUN_NAME) reports --out $(ECO_HANDOFF)/reports \
	  --lane-summary $(ECO_LANE)/6_final_summary.txt --top-summary $(ECO_TOP)/6_final_summary.txt \
	  --flat-results $(foreach corner,SS TT FF,$(foreach mode,func shift,$(ECO_TOP)/flat/flat_$(corner)_$(mode).tsv)) \
	  --lane-signoff $(ECO_SIGNOFF_LANE) --top-signoff $(ECO_SIGNOFF_TOP) --lane-def $(ECO_LANE)/6_final.def \
	  --lane-gds $(ECO_LANE)/6_final.gds --top-def $(ECO_TOP)/6_final.def --top-gds $(ECO_TOP)/6_final.gds
	cp $(ECO_READBACK)/readback.rst $(ECO_HANDOFF)/reports/
	python3 flow/handoff.py --run $(RUN_NAME) manifest --folder $(ECO_HANDOFF) --out $(ECO_HANDOFF)/manifest.tsv
	ls -lR $(ECO_HANDOFF)

# ============================================================================
# ECO: picture of the ECO lane
# ============================================================================
# doc/images/lttpr_lane_eco.png is generated here: the ECO lane's GDS with
# the ECO's new cells marked.
.PHONY: eco-picture
eco-picture: $(ECO_LANE)/6_final.gds
	$(PYTHON_EXE) flow/eco_picture.py --gds $< --def $(ECO_LANE)/6_final.def \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)),--lef $(lef)) --mark 'eco_*' \
	  --png doc/images/lttpr_lane_eco.png

# The before-and-after table of runs/eco_01.rst, from the released and the
# ECO sign-off runs of both levels
.PHONY: eco-table
eco-table:
	python3 flow/eco_table.py --level lttpr_lane $(SIGNOFF_LANE)/report.json $(ECO_SIGNOFF_LANE)/report.json \
	  --level lttpr $(SIGNOFF_TOP)/report.json $(ECO_SIGNOFF_TOP)/report.json

# ============================================================================
# Release 1.2: sources
# ============================================================================
# Release 1.2 is release 1.1's RTL and bench with the clock gates of the
# power work and the bench's additions. The patches in power/ apply in name
# order after those of eco/, to a copy of rtl/ and tb/, and the whole flow
# of release 1.0 runs on that copy in a build folder of its own: the layout
# is new, not an ECO.
POWER         := $(BUILD)/power
POWER_SRC     := $(POWER)/src
POWER_PATCHES := $(sort $(wildcard power/*.patch))

$(POWER)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) $(POWER_PATCHES))

$(POWER_SRC)/patched: $(POWER)/keys/src.key
	rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	cp -r rtl tb $(POWER_SRC)/
	for patch in $(ECO_PATCHES) $(POWER_PATCHES); do patch -s -p1 -d $(POWER_SRC) < $$patch; done
	touch $@

.PHONY: power-src
power-src: $(POWER_SRC)/patched

# ============================================================================
# Release 1.2: equivalence with release 1.1
# ============================================================================
# Release 1.2's RTL is proved equal to release 1.1's, the lane and then the
# top, with each register behind a clock gate that release 1.1 lacks taken
# as an enabled register. The planted run drops the read condition from the
# SRAM clock gates' enable in a copy, and passes only when the proof fails
# on the top and on nothing else.
POWER_EQUIV = BUILD=$(BUILD) LIBERTY="$(SS_LIBS)" PROOF_RUN="$(POWER_EQUIV_RUN)" tests/equivalence/run_power_equiv.sh

.PHONY: power-equiv power-equiv-planted
power-equiv:
	$(POWER_EQUIV)

power-equiv-planted:
	mkdir -p $(BUILD)
	! $(POWER_EQUIV) --planted > $(BUILD)/power_equiv_planted.log 2>&1
	grep -q "not proved (planted): lttpr, see" $(BUILD)/power_equiv_planted.log
	@echo "power-equiv-planted: the proof fails when the SRAM clock gates miss reads"

# ============================================================================
# Release 1.2: clock gate checks in the bench runs
# ============================================================================
# The checks are bound into the units, and sign-off takes no bench that
# reaches inside the design, so they run here: the twelve runs of release
# 1.2's bench with tb/power_checks.sv beside it. The planted run opens the
# lane control's flag gate for good, which only these checks see.
.PHONY: power-gate-checks power-gate-checks-planted
power-gate-checks:
	BUILD=$(BUILD) GATE_CHECK_JOBS=$(TEST_JOBS) tests/power/run_gate_checks.sh

power-gate-checks-planted:
	mkdir -p $(BUILD)
	! BUILD=$(BUILD) GATE_CHECK_JOBS=$(TEST_JOBS) tests/power/run_gate_checks.sh --planted lane > $(BUILD)/gate_checks_planted.log 2>&1
	grep -q "runs failed on a clock gate check" $(BUILD)/gate_checks_planted.log
	@echo "power-gate-checks-planted: the runs fail when a lane clock gate stays open"

# ============================================================================
# Release 1.2: layout and sign-off
# ============================================================================
# The flow's targets run in a second make on the patched copy, with release
# 1.1's constraints, the lane outline of releases 1.0 and 1.1 (2,123 sites
# by 107 rows, 114.642 by 28.890 um) and the sign-off configurations of
# release 1.2.
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER) RTL_ROOT=$(POWER_SRC)/ LANE_OUTLINE="2123 107" \
  PORT_BUFFER_CELL=BUFx3_ASAP7_75t_SL LANE_VIEW_MODES="func shift" TOP_SHIFT_SDC=constraints/power/lttpr.shift.sdc \
  LANE_PIN_PLACES=$(CURDIR)/flow/pins/lttpr_lane.tcl \
  TOP_PIN_PLACES=$(CURDIR)/flow/pins/lttpr.tcl TOP_ECO_REROUTE_MOVED=1 TOP_CFG_MUX_CENTRED=1 TOP_CFG_DATA_SPLIT=1 \
  TOP_CFG_ROOT_PAD=1 TOP_ROOT_PAD_CELL=BUFx4_ASAP7_75t_SL TOP_LANE_PAD_GAP=5 \
  ECO_SRAM_DELAY_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R" \
  ECO_TRIM_EXTRA_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL" \
  LANE_SDC=constraints/eco/lttpr_lane.func.sdc TOP_SDC=constraints/eco/lttpr.func.sdc \
  LANE_TOML=signoff/lttpr_lane_power.toml TOP_TOML=signoff/lttpr_power.toml HANDOFF=$(BUILD)/handoff \
  RESET_X_ENV="DESIGN_JSON=designs/lttpr_power.json TX_GATE_ENABLE=port_enable" \
  TX_READY_ENV="PATCH_DIRS='eco power'"

.PHONY: signoff-release-1.2 handoff-release-1.2 power-%
signoff-release-1.2: power-src
	$(POWER_MAKE) signoff-parts
	@echo "signoff-release-1.2: release 1.2, all parts passed"

handoff-release-1.2: power-src
	$(POWER_MAKE) handoff-files

# Any flow target of release 1.2, such as power-lane-grt or power-top-route
power-%: power-src
	$(POWER_MAKE) $*

# ============================================================================
# Release 1.3: sources
# ============================================================================
# Release 1.3 keeps release 1.2's RTL and bench. The patches in spare/ add
# bench checks only, and apply after those of eco/ and power/.
SPARE         := $(BUILD)/spare
SPARE_SRC     := $(SPARE)/src
SPARE_PATCHES := $(sort $(wildcard spare/*.patch))

$(SPARE)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) $(POWER_PATCHES) $(SPARE_PATCHES))

$(SPARE_SRC)/patched: $(SPARE)/keys/src.key
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r rtl tb $(SPARE_SRC)/
	for patch in $(ECO_PATCHES) $(POWER_PATCHES) $(SPARE_PATCHES); do patch -s -p1 -d $(SPARE_SRC) < $$patch; done
	touch $@

.PHONY: spare-src
spare-src: $(SPARE_SRC)/patched

# ============================================================================
# Release 1.3: layout and sign-off
# ============================================================================
# A new layout of both levels from release 1.2's floorplans, outline, pin
# places and clock plan, with spare cells placed after global placement.
# The lane's control and pattern pins take their own budget.
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE) RTL_ROOT=$(SPARE_SRC)/ LANE_OUTLINE="2123 107" \
  PORT_BUFFER_CELL=BUFx3_ASAP7_75t_SL LANE_VIEW_MODES="func shift" TOP_SHIFT_SDC=constraints/power/lttpr.shift.sdc \
  LANE_PIN_PLACES=$(CURDIR)/flow/pins/lttpr_lane.tcl \
  TOP_PIN_PLACES=$(CURDIR)/flow/pins/lttpr.tcl TOP_ECO_REROUTE_MOVED=1 TOP_CFG_MUX_CENTRED=1 TOP_CFG_DATA_SPLIT=1 \
  TOP_CFG_ROOT_PAD=1 TOP_ROOT_PAD_CELL=BUFx4_ASAP7_75t_SL TOP_LANE_PAD_GAP=5 \
  ECO_SRAM_DELAY_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R" \
  ECO_TRIM_EXTRA_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL" \
  LANE_SDC=constraints/spare/lttpr_lane.func.sdc TOP_SDC=constraints/eco/lttpr.func.sdc \
  LANE_TOML=signoff/lttpr_lane_spare.toml TOP_TOML=signoff/lttpr_spare.toml HANDOFF=$(BUILD)/handoff \
  RESET_X_ENV="DESIGN_JSON=designs/lttpr_spare.json TX_GATE_ENABLE=port_enable" \
  TX_READY_ENV="PATCH_DIRS='eco power'" SPARE_CELLS=1 SYNC_SLVT=1 TOP_HOLD_MARGIN=16 LANE_HOLD_MARGIN=13 TOP_ECO_SHIFT_SETUP=1 TOP_LANE_PAD_ROUND=1 \
  HANDOFF_SPARES=1

.PHONY: signoff-release-1.3 handoff-release-1.3 spare-%
signoff-release-1.3: spare-src
	$(SPARE_MAKE) signoff-parts
	@echo "signoff-release-1.3: release 1.3, all parts passed"

handoff-release-1.3: spare-src
	$(SPARE_MAKE) handoff-files

# Any flow target of release 1.3, such as spare-lane-grt or spare-top-route
spare-%: spare-src
	$(SPARE_MAKE) $*

# ============================================================================
# Releases 1.4 to 1.7: sources
# ============================================================================
# Releases 1.4 to 1.7 mend release 1.3's RTL. The patches in repair/ apply
# after those of eco/, power/ and spare/: 01 to 07 make release 1.4, 08 to
# 11 release 1.5, 12 release 1.6 and 13 to 15 release 1.7.
REPAIR         := $(BUILD)/repair
REPAIR_SRC     := $(REPAIR)/src
REPAIR_PATCHES := $(sort $(wildcard repair/*.patch))

$(REPAIR)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) $(POWER_PATCHES) \
	  $(SPARE_PATCHES) $(REPAIR_PATCHES))

$(REPAIR_SRC)/patched: $(REPAIR)/keys/src.key
	rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)
	cp -r rtl tb $(REPAIR_SRC)/
	for patch in $(ECO_PATCHES) $(POWER_PATCHES) $(SPARE_PATCHES) $(REPAIR_PATCHES); do \
	  patch -s -p1 -d $(REPAIR_SRC) < $$patch; done
	touch $@

.PHONY: repair-src
repair-src: $(REPAIR_SRC)/patched

# Releases 1.4 to 1.6 alone, for the benches of the later releases' mends
REPAIR14         := $(BUILD)/repair14
REPAIR14_SRC     := $(REPAIR14)/src
REPAIR14_PATCHES := $(sort $(wildcard repair/0[1-7]_*.patch))

$(REPAIR14)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) $(POWER_PATCHES) \
	  $(SPARE_PATCHES) $(REPAIR14_PATCHES))

$(REPAIR14_SRC)/patched: $(REPAIR14)/keys/src.key
	rm -rf $(REPAIR14_SRC) && mkdir -p $(REPAIR14_SRC)
	cp -r rtl tb $(REPAIR14_SRC)/
	for patch in $(ECO_PATCHES) $(POWER_PATCHES) $(SPARE_PATCHES) $(REPAIR14_PATCHES); do \
	  patch -s -p1 -d $(REPAIR14_SRC) < $$patch; done
	touch $@

.PHONY: repair14-src
repair14-src: $(REPAIR14_SRC)/patched

REPAIR15         := $(BUILD)/repair15
REPAIR15_SRC     := $(REPAIR15)/src
REPAIR15_PATCHES := $(sort $(wildcard repair/0[1-9]_*.patch repair/1[01]_*.patch))

$(REPAIR15)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) $(POWER_PATCHES) \
	  $(SPARE_PATCHES) $(REPAIR15_PATCHES))

$(REPAIR15_SRC)/patched: $(REPAIR15)/keys/src.key
	rm -rf $(REPAIR15_SRC) && mkdir -p $(REPAIR15_SRC)
	cp -r rtl tb $(REPAIR15_SRC)/
	for patch in $(ECO_PATCHES) $(POWER_PATCHES) $(SPARE_PATCHES) $(REPAIR15_PATCHES); do \
	  patch -s -p1 -d $(REPAIR15_SRC) < $$patch; done
	touch $@

.PHONY: repair15-src
repair15-src: $(REPAIR15_SRC)/patched

REPAIR16         := $(BUILD)/repair16
REPAIR16_SRC     := $(REPAIR16)/src
REPAIR16_PATCHES := $(sort $(wildcard repair/0[1-9]_*.patch repair/1[0-2]_*.patch))

$(REPAIR16)/keys/src.key: FORCE
	@$(call stage_key,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) $(POWER_PATCHES) \
	  $(SPARE_PATCHES) $(REPAIR16_PATCHES))

$(REPAIR16_SRC)/patched: $(REPAIR16)/keys/src.key
	rm -rf $(REPAIR16_SRC) && mkdir -p $(REPAIR16_SRC)
	cp -r rtl tb $(REPAIR16_SRC)/
	for patch in $(ECO_PATCHES) $(POWER_PATCHES) $(SPARE_PATCHES) $(REPAIR16_PATCHES); do \
	  patch -s -p1 -d $(REPAIR16_SRC) < $$patch; done
	touch $@

.PHONY: repair16-src
repair16-src: $(REPAIR16_SRC)/patched

# ============================================================================
# Release 1.7: layout and sign-off
# ============================================================================
# A new layout of both levels from release 1.3's floorplans, outline, pin
# places, clock plan, spares and margins, but the top's hold margin of 12 ps
# (flow/lttpr.mk), the lane's setup margin of 30 ps (flow/lttpr_lane.mk)
# and the top's soft blockage between lanes 0 and 1 (flow/top_macros.tcl),
# as in release 1.6.
REPAIR_MAKE = $(MAKE) --no-print-directory BUILD=$(REPAIR) RTL_ROOT=$(REPAIR_SRC)/ LANE_OUTLINE="2123 107" \
  PORT_BUFFER_CELL=BUFx3_ASAP7_75t_SL LANE_VIEW_MODES="func shift" TOP_SHIFT_SDC=constraints/power/lttpr.shift.sdc \
  LANE_PIN_PLACES=$(CURDIR)/flow/pins/lttpr_lane.tcl \
  TOP_PIN_PLACES=$(CURDIR)/flow/pins/lttpr.tcl TOP_ECO_REROUTE_MOVED=1 TOP_CFG_MUX_CENTRED=1 TOP_CFG_DATA_SPLIT=1 \
  TOP_CFG_ROOT_PAD=1 TOP_ROOT_PAD_CELL=BUFx4_ASAP7_75t_SL TOP_LANE_PAD_GAP=5 \
  ECO_SRAM_DELAY_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R" \
  ECO_TRIM_EXTRA_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL" \
  LANE_SDC=constraints/spare/lttpr_lane.func.sdc TOP_SDC=constraints/eco/lttpr.func.sdc \
  LANE_TOML=signoff/lttpr_lane_repair.toml TOP_TOML=signoff/lttpr_repair.toml HANDOFF=$(BUILD)/handoff \
  RESET_X_ENV="DESIGN_JSON=designs/lttpr_repair.json TX_GATE_ENABLE=port_enable" \
  TX_READY_ENV="PATCH_DIRS='eco power spare repair'" SPARE_CELLS=1 SYNC_SLVT=1 TOP_HOLD_MARGIN=12 LANE_HOLD_MARGIN=13 LANE_SETUP_MARGIN=30 \
  TOP_ECO_SHIFT_SETUP=1 TOP_LANE_PAD_ROUND=1 HANDOFF_SPARES=1 TOP_SRAM_COLUMN_BLOCK=1 TOP_TX_START_EAST=1 \
  TOP_ECO_CFG_FUNC=1 TOP_DIVIDER_AT_TRUNK=1 TOP_CHANNEL_BLOCK="96 104"

.PHONY: signoff handoff repair-%
signoff: repair-src
	$(REPAIR_MAKE) signoff-parts
	@echo "signoff: release 1.7, all parts passed"

handoff: repair-src
	$(REPAIR_MAKE) handoff-files

# The CI flow of release 1.7 runs every part, with its log for the listed
# miss of the test command.
.PHONY: repair-ci
repair-ci: repair-src
	mkdir -p $(BUILD)
	$(REPAIR_MAKE) -k ci > $(BUILD)/repair_ci.log 2>&1; status=$$?; cat $(BUILD)/repair_ci.log; exit $$status

# Any flow target of release 1.7, such as repair-lane-grt or repair-top-route
repair-%: repair-src
	$(REPAIR_MAKE) $*

# ============================================================================
# Releases 1.4 to 1.7: repair benches
# ============================================================================
# Each bench of tests/repair checks one mend at the ports. It must pass on
# release 1.7 and fail, with its own verdict, on the release before its
# mend: those of benches.tsv on release 1.3, those of release15.tsv on
# release 1.4, those of release16.tsv on release 1.5 and those of
# release17.tsv on release 1.6.
.PHONY: repair-tests repair-tests-on-1.3 repair-tests-on-1.4 repair-tests-on-1.5 repair-tests-on-1.6
repair-tests: repair-src
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) tests/repair/run.sh $(REPAIR_SRC)
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/release15.tsv tests/repair/run.sh $(REPAIR_SRC)
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/release16.tsv tests/repair/run.sh $(REPAIR_SRC)
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/release17.tsv tests/repair/run.sh $(REPAIR_SRC)

# Benches of open items, which fail on release 1.7: a listed miss of the
# test command
repair-tests-open: repair-src
	mkdir -p $(BUILD)
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/open.tsv tests/repair/run.sh $(REPAIR_SRC) \
	  > $(BUILD)/repair_tests_open.log 2>&1; status=$$?; cat $(BUILD)/repair_tests_open.log; exit $$status

repair-tests-on-1.3: spare-src
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) tests/repair/run.sh $(SPARE_SRC) --expect-fail

repair-tests-on-1.4: repair14-src
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/release15.tsv tests/repair/run.sh $(REPAIR14_SRC) \
	  --expect-fail

repair-tests-on-1.5: repair15-src
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/release16.tsv tests/repair/run.sh $(REPAIR15_SRC) \
	  --expect-fail

repair-tests-on-1.6: repair16-src
	BUILD=$(BUILD) REPAIR_JOBS=$(TEST_JOBS) REPAIR_TABLE=tests/repair/release17.tsv tests/repair/run.sh $(REPAIR16_SRC) \
	  --expect-fail

# ============================================================================
# Power tables
# ============================================================================
# Power by unit, kind and register group of a lane and a top sign-off run,
# release 1.2's by default. runs/power_01.rst holds those of run signoff_03
# (POWER_RUNS=build/eco/signoff POWER_RUN_SUFFIX=_eco).
POWER_RUNS       ?= $(POWER)/signoff
POWER_RUN_SUFFIX ?=
POWER_GROUPS     ?= 20

.PHONY: power-tables
power-tables:
	python3 flow/power_table.py --run $(POWER_RUNS)/lttpr_lane$(POWER_RUN_SUFFIX) \
	  --netlist $(POWER_RUNS)/lttpr_lane$(POWER_RUN_SUFFIX)/layout/final.v \
	  --clock clk_core --clock clk_rx --clock clk_tx --groups $(POWER_GROUPS) \
	  --out $(POWER_RUNS)/power_lttpr_lane.rst
	python3 flow/power_table.py --run $(POWER_RUNS)/lttpr$(POWER_RUN_SUFFIX) \
	  --netlist $(POWER_RUNS)/lttpr$(POWER_RUN_SUFFIX)/layout/final.v \
	  --clock clk_core --clock clk_tx $(foreach lane,0 1 2 3,--clock clk_rx$(lane)) \
	  --generated 'clk_cfg=u_clock_reset\.divider_q' --groups $(POWER_GROUPS) \
	  --out $(POWER_RUNS)/power_lttpr.rst

# ============================================================================
# Pin places of release 1.1
# ============================================================================
# flow/pins/ holds the pins of release 1.1's routed levels, which release
# 1.2 keeps. They are written here from that release's build.
.PHONY: pin-places
pin-places: $(ECO_LANE)/6_final.def $(ECO_TOP)/6_final.def
	python3 flow/pin_places.py $(ECO_LANE)/6_final.def --release 1.1 --out flow/pins/lttpr_lane.tcl
	python3 flow/pin_places.py $(ECO_TOP)/6_final.def --release 1.1 --out flow/pins/lttpr.tcl

# ============================================================================
# Pictures of release 1.2
# ============================================================================
# doc/images/lttpr_power.png and lttpr_lane_power.png are generated here from
# the routed levels of release 1.2.
.PHONY: power-pictures
power-pictures: power-src
	$(POWER_MAKE) readme-picture-files
	cp $(POWER)/lttpr/6_final.png doc/images/lttpr_power.png
	cp $(POWER)/lttpr_lane/6_final.png doc/images/lttpr_lane_power.png

# doc/images/lttpr_repair.png and lttpr_lane_repair.png are the routed
# levels of release 1.6 with their spare cells marked.
.PHONY: repair-readme-pictures
repair-readme-pictures: repair-src
	$(REPAIR_MAKE) spare-pictures
	cp $(REPAIR)/lttpr/6_final_spares.png doc/images/lttpr_repair.png
	cp $(REPAIR)/lttpr_lane/6_final_spares.png doc/images/lttpr_lane_repair.png

# doc/images/lttpr_spare.png and lttpr_lane_spare.png are the routed levels
# of release 1.3 with their spare cells marked.
.PHONY: spare-readme-pictures
spare-readme-pictures: spare-src
	$(SPARE_MAKE) spare-pictures
	cp $(SPARE)/lttpr/6_final_spares.png doc/images/lttpr_spare.png
	cp $(SPARE)/lttpr_lane/6_final_spares.png doc/images/lttpr_lane_spare.png

.PHONY: readme-picture-files
readme-picture-files: $(TOP)/6_final.def $(LANE)/6_final.def
	$(call picture,$(TOP)/6_final.def,$(SRAM_LEF) $(LANE)/lttpr_lane.lef,0.25)
	$(call picture,$(LANE)/6_final.def,,0.12)

# ============================================================================
# Metal-only ECO
# ============================================================================
# A change made from the spare cells of a routed level, in metal alone. The
# change file names, for each spare used, its new input nets, its output
# net and the pins that move to that net. Three stages each save a
# database of the flow variant metal: the spares and ties reconnected, the
# touched nets routed again globally, and their detailed routing, whose
# result is finished by the flow's final report and GDS. METAL_BASE is the
# folder of the release's routed level (6_final.odb, .def, .spef and
# 6_1_fill.sdc), and METAL_LANE_VIEWS, for the top, that of the lane views
# it was routed against. Release 1.3's are the defaults of the targets
# with the prefix spare-, such as spare-metal-route.
METAL_LEVEL      ?= lttpr_lane
METAL_CHANGE     ?= tests/cases/metal_change_$(METAL_LEVEL).txt
METAL_BASE       ?= $(if $(filter lttpr,$(METAL_LEVEL)),$(TOP_ECO_RES),$(LANE_RES))
METAL_LANE_VIEWS ?= $(TOP)/lane_routed
METAL            ?= $(BUILD)/metal/$(METAL_LEVEL)
METAL_ORFS       := $(METAL)/orfs
METAL_RES        := $(METAL_ORFS)/results/asap7/$(METAL_LEVEL)/metal
METAL_REP        := $(METAL_ORFS)/reports/asap7/$(METAL_LEVEL)/metal

metal_sdc = $(if $(filter lttpr,$(1)),$(TOP_SDC),$(LANE_SDC))
metal_flow = $(call orfs,$(1),$(2),FLOW_SDC=$(abspath $(call metal_sdc,$(1))) \
  $(if $(filter lttpr,$(1)),LANE_VIEW_DIR=$(abspath $(METAL_LANE_VIEWS)) \
  LANE_GDS=$(abspath $(METAL_LANE_VIEWS))/6_final.gds) $(3))

# ============================================================================
# Metal-only ECO: spares in a copy of a level without them
# ============================================================================
# Development only: a routed level of a release that has no spares gets
# spare groups at METAL_DEV_POINTS (um), as the variant spares of its own
# flow folder. Its results folder then serves as METAL_BASE.
METAL_DEV_SOURCE ?= $(METAL_BASE)
METAL_DEV        ?= $(BUILD)/metal-dev/$(METAL_LEVEL)
METAL_DEV_POINTS ?= 62.0 9.5 30.0 20.0
METAL_DEV_RES    := $(METAL_DEV)/orfs/results/asap7/$(METAL_LEVEL)/spares

.PHONY: metal-dev-base
metal-dev-base:
	rm -rf $(METAL_DEV)
	mkdir -p $(METAL_DEV_RES)
	cp $(METAL_DEV_SOURCE)/5_route.sdc $(METAL_DEV_SOURCE)/6_1_fill.sdc $(METAL_DEV_RES)/
	$(call metal_flow,$(METAL_LEVEL),$(METAL_DEV)/orfs,FLOW_VARIANT=spares run \
	  RUN_SCRIPT=$(CURDIR)/flow/metal_dev_spares.tcl RUN_LOG_NAME_STEM=6_spares \
	  METAL_DEV_BASE=$(abspath $(METAL_DEV_SOURCE)) METAL_DEV_POINTS="$(METAL_DEV_POINTS)") > /dev/null
	$(call metal_flow,$(METAL_LEVEL),$(METAL_DEV)/orfs,FLOW_VARIANT=spares do-6_final.sdc do-6_report)

# ============================================================================
# Metal-only ECO: stages
# ============================================================================
# Nets that gain a pin are routed anew on METAL_ROUTING_LAYERS alone, in a
# scratch copy from DEF where every other wire is held as special wiring,
# and their wiring is spliced back. Nets that only lose pins, the spare
# ties above all, keep their wire cut back from those pins. The sign-off
# configuration signoff/LEVEL_metal.toml holds every layer above the
# change's. The start of its frozen check is a copy of the release's
# routed DEF, and METAL_RELEASE the release's level folder, which holds
# its synthesized netlist.
METAL_ROUTING_LAYERS ?= M2-M3
METAL_TOML           ?= signoff/$(METAL_LEVEL)_metal.toml
METAL_RELEASE        ?= $(abspath $(METAL_BASE)/../../../../..)
METAL_TECH_LEF       := $(firstword $(KIT_LEFS))

metal_run = $(call metal_flow,$(METAL_LEVEL),$(METAL_ORFS),FLOW_VARIANT=metal run \
  RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)) > /dev/null

$(METAL)/keys/connect.key: FORCE
	@$(call stage_key,$(METAL_CHANGE) flow/metal_connect.tcl flow/metal_wires.tcl flow/metal_timing.tcl "$(abspath $(METAL_BASE))")

$(METAL)/keys/grt.key: $(METAL)/keys/connect.key FORCE
	@$(call stage_key,$< flow/metal_grt.tcl flow/metal_wires.tcl "$(METAL_ROUTING_LAYERS)")

$(METAL)/keys/route.key: $(METAL)/keys/grt.key FORCE
	@$(call stage_key,$< flow/metal_def.py flow/metal_route.tcl flow/metal_finish.tcl flow/metal_wires.tcl)

# Spares and ties reconnected, and the release timed through the nets that
# the change touches
$(METAL_RES)/6_metal_1_connect.odb: $(METAL)/keys/connect.key
	rm -rf $(METAL_ORFS) $(METAL)/start
	mkdir -p $(METAL_RES) $(METAL)/start
	cp $(METAL_BASE)/6_final.def $(METAL)/start/
	cp $(METAL_BASE)/5_route.sdc $(METAL_BASE)/6_1_fill.sdc $(METAL_RES)/
	$(call metal_run,metal_connect,6_metal_1_connect,METAL_BASE=$(abspath $(METAL_BASE)) \
	  METAL_CHANGE=$(abspath $(METAL_CHANGE)))
	$(call metal_run,metal_timing,6_metal_before,METAL_TIMING_DB=$(abspath $(METAL_BASE))/6_final.odb \
	  METAL_TIMING_SPEF=$(abspath $(METAL_BASE))/6_final.spef METAL_TIMING_NAME=6_metal_before)
	cat $(METAL_REP)/6_metal_connect.rpt $(METAL_REP)/6_metal_before.rpt

# Global route of the nets that gained pins, their old wires destroyed
$(METAL_RES)/6_metal_2_grt.odb: $(METAL)/keys/grt.key $(METAL_RES)/6_metal_1_connect.odb
	$(call metal_run,metal_grt,6_metal_2_grt,METAL_ROUTING_LAYERS=$(METAL_ROUTING_LAYERS))

# Cut nets, detailed route in the scratch copy, splice, the database read
# back as the filled one, then the flow's final report of the variant
$(METAL)/6_final.def: $(METAL)/keys/route.key $(METAL_RES)/6_metal_2_grt.odb
	python3 flow/metal_def.py trim --def $(METAL_RES)/6_metal_2_grt.def --lef $(METAL_TECH_LEF) \
	  --trim $(METAL_RES)/6_metal_trim.txt --out $(METAL_RES)/6_metal_2_trim.def --report $(METAL_REP)/6_metal_trim.rpt
	$(call metal_run,metal_route,6_metal_3_route,METAL_ROUTING_LAYERS=$(METAL_ROUTING_LAYERS))
	python3 flow/metal_def.py splice --def $(METAL_RES)/6_metal_2_trim.def --routed $(METAL_RES)/6_metal_3_scratch.def \
	  --nets $(METAL_RES)/6_metal_reroute.txt --out $(METAL_RES)/6_metal_3_route.def
	$(call metal_run,metal_finish,6_metal_4_finish,METAL_ROUTING_LAYERS=$(METAL_ROUTING_LAYERS))
	$(call metal_flow,$(METAL_LEVEL),$(METAL_ORFS),FLOW_VARIANT=metal do-6_final.sdc do-6_report)
	$(call metal_run,metal_timing,6_metal_after,METAL_TIMING_DB=$(abspath $(METAL_RES))/6_final.odb \
	  METAL_TIMING_SPEF=$(abspath $(METAL_RES))/6_final.spef METAL_TIMING_NAME=6_metal_after)
	cp $(addprefix $(METAL_REP)/,6_metal_connect.rpt 6_metal_before.rpt 6_metal_trim.rpt 6_metal_route.rpt \
	  6_metal_after.rpt 6_metal_drc.rpt 6_final_summary.txt 6_final_timing.rpt) $(METAL)/
	cat $(METAL)/6_metal_trim.rpt $(METAL)/6_metal_route.rpt $(METAL)/6_metal_after.rpt
	cp $(METAL_RES)/6_final.v $(METAL_RES)/6_final.spef $(METAL)/
	cp $(METAL_RES)/6_final.def $@

$(METAL)/6_final.gds: $(METAL)/6_final.def
	$(call metal_flow,$(METAL_LEVEL),$(METAL_ORFS),FLOW_VARIANT=metal do-gds)
	cp $(METAL_RES)/6_final.gds $@

# The frozen check of the level's metal configuration, in a folder of its
# own
.PHONY: metal-connect metal-grt metal-route metal-gds metal-frozen
metal-connect: $(METAL_RES)/6_metal_1_connect.odb
metal-grt: $(METAL_RES)/6_metal_2_grt.odb
metal-route: $(METAL)/6_final.def
metal-gds: $(METAL)/6_final.gds

metal-frozen: $(METAL)/6_final.def
	signoff run $(METAL_TOML) --only frozen -j $(NUM_CORES) -D build=$(METAL) -D release=$(METAL_RELEASE) \
	  $(if $(filter lttpr,$(METAL_LEVEL)),-D lanes=$(METAL_LANE_VIEWS)) --out $(METAL)/frozen

# The first stage must refuse tests/cases/metal_change_not_spare.txt, which
# names a lane cell of the logic as a spare.
METAL_REFUSED := $(BUILD)/metal/refused

.PHONY: metal-change-refused
metal-change-refused:
	rm -rf $(METAL_REFUSED)
	! $(MAKE) --no-print-directory metal-connect METAL_LEVEL=lttpr_lane METAL=$(METAL_REFUSED) \
	  METAL_CHANGE=tests/cases/metal_change_not_spare.txt > $(BUILD)/metal_change_refused.log 2>&1
	grep -q 'metal_connect: output179 is not a spare gate' \
	  $(METAL_REFUSED)/orfs/logs/asap7/lttpr_lane/metal/6_metal_1_connect.log
	@echo "metal-change-refused: the first stage refuses a cell of the logic as a spare"

# The first stage must refuse tests/cases/metal_change_stuck.txt, whose
# AOI21 input is held by its partner on the tie-low net.
METAL_STUCK := $(BUILD)/metal/stuck

.PHONY: metal-change-stuck
metal-change-stuck:
	rm -rf $(METAL_STUCK)
	! $(MAKE) --no-print-directory metal-connect METAL_LEVEL=lttpr_lane METAL=$(METAL_STUCK) \
	  METAL_CHANGE=tests/cases/metal_change_stuck.txt > $(BUILD)/metal_change_stuck.log 2>&1
	grep -q 'metal_connect: spare_g00_aoi21_0/A1 cannot change the output of its aoi21' \
	  $(METAL_STUCK)/orfs/logs/asap7/lttpr_lane/metal/6_metal_1_connect.log
	@echo "metal-change-stuck: the first stage refuses a spare input that a tied partner holds"

# ============================================================================
# Synchronizer MTBF
# ============================================================================
# The synchronizers of the routed lane and top, timed at SS with their
# parasitics and clock trees, with the first stages' flop simulated at SS,
# 0.63 V and 100 C. The routed levels come from repair-lane-route and
# repair-top-route, and are read where they lie. A synthesized pair of
# netlists can stand in with empty MTBF_*_SPEF, timed with ideal clocks and
# the flow's scan swap applied to the text (SLVT first stages with
# MTBF_SYNC_SLVT=1). The run fails when a synchronizer is below the target
# or a first stage is not MTBF_FIRST_CELL, and the planted runs when the
# flop is taken out of the simulator's deck and when the expected cell is
# the RVT flop.
PDK_ROOT          ?= /opt/pdk
MTBF_OUT          ?= $(BUILD)/mtbf
MTBF_PLANTED      ?=
MTBF_LANE_NETLIST ?= $(LANE)/6_final.v
MTBF_LANE_SPEF    ?= $(LANE)/6_final.spef
MTBF_TOP_NETLIST  ?= $(TOP)/6_final.v
MTBF_TOP_SPEF     ?= $(TOP)/6_final.spef
MTBF_LANE_LIB     ?= $(TOP)/lane_routed/lttpr_lane_SS.lib
MTBF_FIRST_CELL   ?= SDFHx1_ASAP7_75t_SL
MTBF_COMPARE      ?= SDFHx1_ASAP7_75t_R
MTBF_SYNC_SLVT    ?=

.PHONY: mtbf mtbf-planted mtbf-figures
mtbf-figures:
	python3 tests/mtbf/mtbf.py --lane-netlist $(MTBF_LANE_NETLIST) --lane-sdc $(LANE_SDC) \
	  --top-netlist $(MTBF_TOP_NETLIST) --top-sdc $(TOP_SDC) \
	  $(if $(MTBF_LANE_SPEF),--lane-spef $(MTBF_LANE_SPEF)) $(if $(MTBF_TOP_SPEF),--top-spef $(MTBF_TOP_SPEF)) \
	  --macro-lib $(SRAM_LIB) --macro-lib $(MTBF_LANE_LIB) \
	  --kit-lib $(KIT_LIB) --model $(PDK_ROOT)/asap7/models/ngspice/7nm_SS.pm \
	  --first-cell $(MTBF_FIRST_CELL) $(if $(MTBF_SYNC_SLVT),--sync-slvt) \
	  $(foreach cell,$(MTBF_COMPARE),--compare $(cell)) $(if $(MTBF_PLANTED),--planted $(MTBF_PLANTED)) \
	  --threads $(NUM_CORES) --out $(MTBF_OUT)

mtbf: repair-src
	$(REPAIR_MAKE) mtbf-figures MTBF_OUT=$(CURDIR)/$(BUILD)/mtbf

mtbf-planted: repair-src
	! $(REPAIR_MAKE) mtbf-figures MTBF_OUT=$(CURDIR)/$(BUILD)/mtbf_planted_cell \
	  MTBF_FIRST_CELL=SDFHx1_ASAP7_75t_R MTBF_COMPARE= > $(BUILD)/mtbf_planted_cell.log 2>&1
	grep -q "mtbf: [0-9]* first stages are not SDFHx1_ASAP7_75t_R" $(BUILD)/mtbf_planted_cell.log
	@echo "mtbf-planted: the run fails when a first stage is not the cell that was simulated"
	! $(REPAIR_MAKE) mtbf-figures MTBF_OUT=$(CURDIR)/$(BUILD)/mtbf_planted MTBF_PLANTED=no-flop MTBF_COMPARE= \
	  > $(BUILD)/mtbf_planted.log 2>&1
	grep -q "mtbf: .*/$(MTBF_FIRST_CELL)/rise_0001.sp: output at 0.000 V before the edge" $(BUILD)/mtbf_planted.log
	@echo "mtbf-planted: the run fails when the flop is missing from the deck"

# The DEF edits on planted nets: the cut keeps the wire to the remaining
# pins alone, a wire that still covers a pin that left its net stops the
# cut, and a routed net whose pins differ stops the splice.
METAL_DEF_TEST := $(BUILD)/metal_def_test
metal_def = python3 flow/metal_def.py $(1) > $(METAL_DEF_TEST)/$(2).log 2>&1

.PHONY: test-metal-def
test-metal-def:
	rm -rf $(METAL_DEF_TEST) && mkdir -p $(METAL_DEF_TEST)
	$(call metal_def,trim --def tests/cases/metal_trim.def --lef $(METAL_TECH_LEF) --trim tests/cases/metal_trim_cut.txt \
	  --out $(METAL_DEF_TEST)/cut.def --report $(METAL_DEF_TEST)/cut.rpt,cut)
	grep -q '^tie  *6  *3  M1:1 M2:3 V1:1$$' $(METAL_DEF_TEST)/cut.rpt
	! grep -q '3500 1000\|( 2000 1000 ) ( 3000' $(METAL_DEF_TEST)/cut.def
	! $(call metal_def,trim --def tests/cases/metal_trim.def --lef $(METAL_TECH_LEF) \
	  --trim tests/cases/metal_trim_covered.txt --out $(METAL_DEF_TEST)/covered.def --report $(METAL_DEF_TEST)/covered.rpt,covered)
	grep -q 'tie: a wire that reaches a remaining pin also covers a pin that left the net' $(METAL_DEF_TEST)/covered.log
	echo other > $(METAL_DEF_TEST)/nets.txt
	! $(call metal_def,splice --def $(METAL_DEF_TEST)/cut.def --routed tests/cases/metal_splice_moved.def \
	  --nets $(METAL_DEF_TEST)/nets.txt --out $(METAL_DEF_TEST)/moved.def,moved)
	grep -q 'other has other pins in tests/cases/metal_splice_moved.def' $(METAL_DEF_TEST)/moved.log
	@echo "test-metal-def: the cut keeps the remaining pins' wire, and both planted faults stop their stage"

# The global route must refuse tests/cases/metal_change_high_wire.txt, whose
# rewired net has an old wire up to M5.
METAL_HIGH_WIRE := $(BUILD)/metal/high_wire

.PHONY: metal-change-high-wire
metal-change-high-wire:
	rm -rf $(METAL_HIGH_WIRE)
	! $(MAKE) --no-print-directory metal-grt METAL_LEVEL=lttpr_lane METAL=$(METAL_HIGH_WIRE) \
	  METAL_CHANGE=tests/cases/metal_change_high_wire.txt > $(BUILD)/metal_change_high_wire.log 2>&1
	grep -q 'metal_grt: the old wire of net2654 uses M4, outside the change' \
	  $(METAL_HIGH_WIRE)/orfs/logs/asap7/lttpr_lane/metal/6_metal_2_grt.log
	@echo "metal-change-high-wire: the global route refuses a rewired net with wires above the change's layers"
