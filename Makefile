# Faaborg-XBAR build

DESIGN := faaborg_xbar
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

BUILD := build
STAMPS := $(BUILD)/stamps
OUT := $(BUILD)/$(DESIGN)
RTL := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all grade synth floorplan global-place ci-global-place place cts grt route eco final unit-cells check-floorplan picture early clean FORCE
all: place

# A stage reruns when the content of its inputs changes: each .sum file is rewritten only when
# the hashes it lists differ, and the stage's output depends on that file. Inputs are named by
# relative paths, since a stamp that names an absolute path differs in every checkout (the
# floorplan's named the synthesized database under $(CURDIR), and a clean clone beside run 15's
# checkout, sharing its build folder, started the flow again from the floorplan).
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	$(if $(2),@echo "$(2)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# graded libraries
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE_SOURCES := $(sort $(foreach vt,LVT SLVT RVT,\
  $(filter-out %_FAKE.lib,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))

grade: $(STAMPS)/grade.done

$(STAMPS)/grade.sum: FORCE
	$(call content_stamp,$(GRADE_SOURCES) scripts/grade_libs.py)

$(STAMPS)/grade.done: $(STAMPS)/grade.sum
	python3 scripts/grade_libs.py --out $(BUILD)/grade $(GRADE_SOURCES)
	touch $@

# OpenROAD-flow-scripts
ORFS_WORK := $(CURDIR)/$(BUILD)/flow
# the results folder by its relative path, as the stamps name it
RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/base
ORFS_RESULTS := $(CURDIR)/$(RESULTS)
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
# The platform sets its own DONT_USE_CELLS, so ours go on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  VERILOG_FILES="$(abspath $(RTL))"

# synthesis
synth: $(OUT)/synth.v

$(STAMPS)/synth.sum: $(STAMPS)/grade.done FORCE
	$(call content_stamp,$(RTL) constraints/func.sdc flow/config.mk $(STAMPS)/grade.sum)

$(OUT)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(OUT)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, scan swap and power grid
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/fastroute.tcl flow/post_floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/post_pdn.tcl

floorplan: $(OUT)/floorplan.odb

$(STAMPS)/floorplan.sum: $(OUT)/synth.v FORCE
	$(call content_stamp,$(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) flow/config.mk)

$(OUT)/floorplan.odb: $(STAMPS)/floorplan.sum
	openroad -python -no_splash flow/floorplan.py --odb $(ORFS_RESULTS)/1_synth.odb --out $(BUILD)/floorplan
	$(ORFS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# global placement, scan stitching
# The two targets run the sub-steps of ORFS's do-place in its order.
GLOBAL_PLACE_SCRIPTS := flow/post_global_place.tcl flow/scan.tcl

global-place: $(OUT)/global_placed.odb

$(STAMPS)/global_place.sum: $(OUT)/floorplan.odb FORCE
	$(call content_stamp,$(OUT)/floorplan.odb $(GLOBAL_PLACE_SCRIPTS) flow/config.mk)

$(OUT)/global_placed.odb: $(STAMPS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $@

# CI's global placement
# CI places without timing or routability driving, which takes minutes instead of about 23 at
# 4 threads, because its checks read the constraints, floorplan, pins and chains and no slack.
# It runs in its own flow variant and database, so place and every later stage never read it.
CI_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/ci
CI_PLACE_SETTINGS := FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-global-place: $(OUT)/ci_global_placed.odb

$(STAMPS)/ci_global_place.sum: $(OUT)/floorplan.odb FORCE
	$(call content_stamp,$(OUT)/floorplan.odb $(GLOBAL_PLACE_SCRIPTS) flow/config.mk,$(CI_PLACE_SETTINGS))

$(OUT)/ci_global_placed.odb: $(STAMPS)/ci_global_place.sum
	@mkdir -p $(CI_RESULTS)
	cp $(OUT)/floorplan.odb $(CI_RESULTS)/2_floorplan.odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(CI_RESULTS)/2_floorplan.sdc
	$(ORFS) $(CI_PLACE_SETTINGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CI_RESULTS)/3_3_place_gp.odb $@

# CI's checks read a legal copy, because global placement leaves cells off the rows and inside
# the SRAM keep-outs.
$(OUT)/ci_global_legal.odb: $(OUT)/ci_global_placed.odb scripts/legalize.tcl
	ODB=$< OUT=$@ openroad -no_splash -threads 1 -exit scripts/legalize.tcl

# design repair, detailed placement, setup repair
PLACE_SCRIPTS := flow/post_detail_place.tcl

place: $(OUT)/placed.odb

$(STAMPS)/place.sum: $(OUT)/global_placed.odb FORCE
	$(call content_stamp,$(OUT)/global_placed.odb $(PLACE_SCRIPTS) flow/config.mk)

$(OUT)/placed.odb: $(STAMPS)/place.sum
	cp $(OUT)/global_placed.odb $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_REPORTS)/placed_timing.rpt $(ORFS_REPORTS)/placed.png $(OUT)/

# clock tree
CTS_SCRIPTS := flow/groups.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/cts_attach.tcl flow/balance_clock.tcl flow/scan.tcl constraints/func.sdc

cts: $(OUT)/cts.odb

$(STAMPS)/cts.sum: $(OUT)/placed.odb FORCE
	$(call content_stamp,$(OUT)/placed.odb $(CTS_SCRIPTS) flow/config.mk flow/backend.mk)

$(OUT)/cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@

# global route, with repair on its parasitics
GRT_SCRIPTS := flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl

grt: $(OUT)/grt.odb

$(STAMPS)/grt.sum: $(OUT)/cts.odb FORCE
	$(call content_stamp,$(OUT)/cts.odb $(GRT_SCRIPTS) flow/config.mk flow/backend.mk)

$(OUT)/grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_REPORTS)/congestion.rpt $(OUT)/grt_congestion.rpt 2>/dev/null || true

# detailed route, antenna repair and filler cells
route: $(OUT)/routed.odb

$(STAMPS)/route.sum: $(OUT)/grt.odb FORCE
	$(call content_stamp,$(OUT)/grt.odb flow/config.mk flow/backend.mk)

$(OUT)/routed.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# ECO on the routed database (flow/eco.tcl): extraction; where setup, hold or slew is missed,
# clock-gate steps, slew, setup and hold repair, global and detailed route of the touched nets
# only, fillers, extraction again; a second round in a new session when misses remain. It
# starts from the routed database each time, and the final stage takes its result.
eco: $(OUT)/eco.odb

$(STAMPS)/eco.sum: $(OUT)/routed.odb FORCE
	$(call content_stamp,$(OUT)/routed.odb flow/eco.tcl flow/eco_extract.tcl flow/config.mk flow/backend.mk)

ECO_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base

$(OUT)/eco.odb: $(STAMPS)/eco.sum
	cp $(OUT)/routed.odb $(ORFS_RESULTS)/5_route.odb
	rm -f $(ORFS_RESULTS)/5_4_eco.odb $(ORFS_RESULTS)/5_4_eco_in.odb $(ECO_LOGS)/5_4_eco_2.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_ROUND=1
	grep -q "^eco: .* round 1: finished" $(ECO_LOGS)/5_4_eco.log
	if grep -q "^eco: .* round 1: misses remain" $(ECO_LOGS)/5_4_eco.log; then \
	  mv $(ORFS_RESULTS)/5_4_eco.odb $(ORFS_RESULTS)/5_4_eco_in.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 ECO_ROUND=2 && \
	  grep -q "^eco: .* round 2: finished" $(ECO_LOGS)/5_4_eco_2.log; fi
	cp $(ORFS_RESULTS)/5_4_eco.odb $@

# metal fill, final report, netlist, SPEF and GDS
FINAL_SCRIPTS := flow/pre_final_report.tcl

# The final stage reads FINAL_INPUT as 5_route.odb: the ECO stage's result, or the routed
# database when it is given on the command line (FINAL_INPUT=build/faaborg_xbar/routed.odb).
FINAL_INPUT := $(OUT)/eco.odb

final: $(OUT)/final.done

$(STAMPS)/final.sum: $(FINAL_INPUT) FORCE
	$(call content_stamp,$(FINAL_INPUT) $(FINAL_SCRIPTS) flow/config.mk flow/backend.mk)

$(OUT)/final.done: $(STAMPS)/final.sum
	cp $(FINAL_INPUT) $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) finish
	touch $@

# hand-off views of the final database: GDS, abstract, Liberty and SPEF for each corner, netlist,
# SDC, clock wires by layer and the hashes of the graded libraries
VIEWS := $(BUILD)/views
VIEW_CASES := $(BUILD)/cases/views
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
VIEW_CORNERS := SS_aged TT FF
VIEW_THREADS ?= 2
VIEW_PYTHON = openroad -python -no_splash -threads $(VIEW_THREADS)
SRAM_VIEW := $(KIT_LIBS)/fakeram7_64x256.lib
kit_corner = $(foreach vt,LVT SLVT RVT,$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
VIEW_LIBS_SS_aged = $(sort $(wildcard $(BUILD)/grade/*.lib)) $(SRAM_VIEW)
VIEW_LIBS_TT = $(call kit_corner,TT) $(SRAM_VIEW)
VIEW_LIBS_FF = $(call kit_corner,FF) $(SRAM_VIEW)

.PHONY: views views-check views-tracks views-refuses views-model-load release-views
views: $(VIEWS)/views.done

# one openroad session for each corner
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(OUT)/final.done $(STAMPS)/grade.done flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)
	CORNER=$* ODB=$(FINAL_ODB) OUT_DIR=$(VIEWS) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  LIBS="$(VIEW_LIBS_$*)" openroad -no_splash -threads $(VIEW_THREADS) -exit flow/views.tcl

$(VIEWS)/$(DESIGN).lef: $(OUT)/final.done flow/abstract.py
	@mkdir -p $(VIEWS)
	$(VIEW_PYTHON) flow/abstract.py $(FINAL_ODB) --out $@

# clock_wires.py exits with 1 while one of its items fails, which is an open item and still a report
$(VIEWS)/views.done: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  constraints/shift.sdc scripts/clock_wires.py
	cp $(ORFS_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(ORFS_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp constraints/func.sdc $(VIEWS)/$(DESIGN)_func.sdc
	cp constraints/shift.sdc $(VIEWS)/$(DESIGN)_shift.sdc
	cd $(BUILD)/grade && sha256sum *.lib > $(CURDIR)/$(VIEWS)/SS_aged_libraries.sha256
	$(VIEW_PYTHON) scripts/clock_wires.py $(FINAL_ODB) > $(VIEWS)/$(DESIGN)_clock_wires.txt; test $$? -le 1
	grep -q "^clock_wires: " $(VIEWS)/$(DESIGN)_clock_wires.txt
	touch $@

# the views against the final database
views-check: views-tracks $(addprefix views-model-,$(VIEW_CORNERS))

views-tracks: $(VIEWS)/views.done
	$(VIEW_PYTHON) scripts/reserved_tracks.py $(FINAL_ODB) --lef $(VIEWS)/$(DESIGN).lef \
	  $(if $(wildcard views/$(DESIGN).lef),--lef views/$(DESIGN).lef)

views-model-%: $(VIEWS)/views.done
	python3 scripts/check_timing_model.py --odb $(FINAL_ODB) --spef $(VIEWS)/$(DESIGN)_$*.spef \
	  --netlist $(VIEWS)/$(DESIGN).v --model $(VIEWS)/$(DESIGN)_$*.lib --out $(BUILD)/views_check/$* $(VIEW_LIBS_$*)

# An M7 jog across two reserved tracks must reach the abstract and be refused there, and a model
# with 20 ps taken off two arcs must be refused by the comparison.
views-refuses: $(VIEWS)/views.done
	@mkdir -p $(VIEW_CASES)
	$(VIEW_PYTHON) tests/cases/reserved_track_jog.py --routed $(FINAL_ODB) --out $(VIEW_CASES)/reserved_track_jog.odb
	$(VIEW_PYTHON) flow/abstract.py $(VIEW_CASES)/reserved_track_jog.odb --out $(VIEW_CASES)/reserved_track_jog.lef
	$(VIEW_PYTHON) scripts/reserved_tracks.py $(VIEW_CASES)/reserved_track_jog.odb --lef $(VIEW_CASES)/reserved_track_jog.lef \
	  > $(VIEW_CASES)/reserved_track_jog.txt; test $$? -eq 1
	grep "^FAIL abstract obstructions" $(VIEW_CASES)/reserved_track_jog.txt
	python3 tests/cases/altered_timing_model.py --model $(VIEWS)/$(DESIGN)_SS_aged.lib --out $(VIEW_CASES)/altered_SS_aged.lib
	python3 scripts/check_timing_model.py --odb $(FINAL_ODB) --spef $(VIEWS)/$(DESIGN)_SS_aged.spef \
	  --netlist $(VIEWS)/$(DESIGN).v --model $(VIEW_CASES)/altered_SS_aged.lib --out $(VIEW_CASES)/altered \
	  $(VIEW_LIBS_SS_aged) > $(VIEW_CASES)/altered_SS_aged.txt; test $$? -eq 1
	grep "^FAIL sh6_req_flit\[30\] setup" $(VIEW_CASES)/altered_SS_aged.txt
	grep "^FAIL sh5_rd_data\[64\] setup" $(VIEW_CASES)/altered_SS_aged.txt

# The model session must leave the SDC's output load out: on the platform's gcd (built once, about
# 5 minutes), flow/views.tcl's model must agree with the block and one written with the load must not.
views-model-load:
	python3 tests/cases/timing_model_load.py --out $(BUILD)/cases/timing_model_load --threads $(VIEW_THREADS)

# the checked abstract, models and grade hashes into views/, where signoff compares them with a rebuild
release-views: views-check
	@mkdir -p views
	cp $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	  $(VIEWS)/SS_aged_libraries.sha256 views/

# reports and checks
SC_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

unit-cells: $(OUT)/synth.v
	python3 scripts/unit_cells.py --netlist $< \
	  --lef $(SC_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef | tee $(OUT)/unit_cells.txt

# CI gives the legal copy of its own global placement
CHECK_ODB ?= $(OUT)/placed.odb

check-floorplan: $(CHECK_ODB)
	openroad -python -no_splash scripts/check_floorplan.py --floorplan $(OUT)/floorplan.odb --placed $< \
	  --config flow/config.mk --fastroute flow/fastroute.tcl

# layout picture of a stage's database, reduced to 16 colours for runs/
PICTURE_ODB ?= $(OUT)/grt.odb
PICTURE ?= $(BUILD)/picture.png
picture:
	QT_QPA_PLATFORM=offscreen ODB=$(PICTURE_ODB) PNG=$(PICTURE).full.png openroad -no_splash -exit scripts/layout_picture.tcl
	convert $(PICTURE).full.png -colors 16 $(PICTURE)

early: $(OUT)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)/flow $(BUILD)/grade $(BUILD)/floorplan $(OUT) $(STAMPS)

FORCE:

# function and protocol checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: bench mutants model model-test ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(NUM_CORES) --out $(BUILD)/signoff/mutants

# rumur from Debian's packages; outside CI, about seven minutes
model:
	MODEL_BUILD_DIR=$(CURDIR)/$(BUILD)/model model/run_models.sh

model-test:
	python3 model/faaborg_xbar_model.py --self-test

# the test command of CI
ci:
	scripts/ci.sh

# layout to GDS from a clean checkout, the signoff command and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# layout checks on the routed database
ROUTED_ODB ?= $(BUILD)/flow/results/asap7/$(DESIGN)/base/6_final.odb
ROUTED_SPEF ?= $(ROUTED_ODB:.odb=.spef)
ABSTRACT_LEF ?= $(BUILD)/views/$(DESIGN).lef
LAYOUT_THREADS ?= 4
LAYOUT_CASES := $(BUILD)/cases/layout
LAYOUT_PYTHON := openroad -python -no_splash -threads $(LAYOUT_THREADS)

.PHONY: clock-wires clock-guides clock-guides-refuse reserved-tracks implementation-report layout-checks-refuse
clock-wires:
	$(LAYOUT_PYTHON) scripts/clock_wires.py $(ROUTED_ODB)

# the trunk's layers in the global route, read before detailed routing
GRT_ODB ?= $(OUT)/grt.odb
clock-guides:
	$(LAYOUT_PYTHON) scripts/clock_wires.py --guides $(GRT_ODB)

# a trunk net with a long M4 guide must be refused
clock-guides-refuse:
	@mkdir -p $(LAYOUT_CASES)
	$(LAYOUT_PYTHON) tests/cases/trunk_guide_detour.py --grt $(GRT_ODB) --out $(LAYOUT_CASES)/trunk_guide_detour.odb \
	  | tee $(LAYOUT_CASES)/trunk_guide_detour.net
	$(LAYOUT_PYTHON) scripts/clock_wires.py --guides --worst 100000 $(LAYOUT_CASES)/trunk_guide_detour.odb \
	  > $(LAYOUT_CASES)/trunk_guide_detour.txt; test $$? -eq 1
	grep "^FAIL trunk guides on M6 and M7" $(LAYOUT_CASES)/trunk_guide_detour.txt
	grep "^     $$(sed -n 's/^trunk_guide_detour: 30 um M4 guide on \([^ ]*\) .*/\1/p' $(LAYOUT_CASES)/trunk_guide_detour.net): " \
	  $(LAYOUT_CASES)/trunk_guide_detour.txt

reserved-tracks:
	$(LAYOUT_PYTHON) scripts/reserved_tracks.py $(ROUTED_ODB) $(if $(ABSTRACT_LEF),--lef $(ABSTRACT_LEF))

# extracted parasitics when the flow wrote them beside the database, else estimates
implementation-report:
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_PYTHON) scripts/implementation_report.py $(ROUTED_ODB) \
	  $(if $(wildcard $(ROUTED_SPEF)),--spef $(ROUTED_SPEF))

# Each case is made from ROUTED_ODB and must be refused for the reasons grepped below.
layout-checks-refuse:
	@mkdir -p $(LAYOUT_CASES)
	$(LAYOUT_PYTHON) tests/cases/trunk_detour.py --routed $(ROUTED_ODB) --out $(LAYOUT_CASES)/trunk_detour.odb
	$(LAYOUT_PYTHON) scripts/clock_wires.py $(LAYOUT_CASES)/trunk_detour.odb > $(LAYOUT_CASES)/trunk_detour.txt; test $$? -eq 1
	grep "^FAIL trunk on M6 and M7" $(LAYOUT_CASES)/trunk_detour.txt
	grep "^FAIL trunk rule" $(LAYOUT_CASES)/trunk_detour.txt
	$(LAYOUT_PYTHON) tests/cases/reserved_track_jog.py --routed $(ROUTED_ODB) --abstract $(ABSTRACT_LEF) \
	  --out $(LAYOUT_CASES)/reserved_track_jog.odb --lef $(LAYOUT_CASES)/reserved_track_jog.lef
	$(LAYOUT_PYTHON) scripts/reserved_tracks.py $(LAYOUT_CASES)/reserved_track_jog.odb --lef $(LAYOUT_CASES)/reserved_track_jog.lef \
	  > $(LAYOUT_CASES)/reserved_track_jog.txt; test $$? -eq 1
	grep "^FAIL routed wires and vias" $(LAYOUT_CASES)/reserved_track_jog.txt
	grep "^FAIL abstract obstructions" $(LAYOUT_CASES)/reserved_track_jog.txt
	$(LAYOUT_PYTHON) tests/cases/slvt_weak_clock.py --routed $(ROUTED_ODB) --out $(LAYOUT_CASES)/slvt_weak_clock.odb
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_PYTHON) scripts/implementation_report.py $(LAYOUT_CASES)/slvt_weak_clock.odb \
	  > $(LAYOUT_CASES)/slvt_weak_clock.txt; test $$? -eq 1
	grep "^FAIL SLVT share" $(LAYOUT_CASES)/slvt_weak_clock.txt
	grep "^FAIL clock slew" $(LAYOUT_CASES)/slvt_weak_clock.txt

# scan shift and reset checks
SCAN_ODB ?= $(OUT)/placed.odb

.PHONY: scan-shift scan-shift-refuses reset-xcheck reset-xcheck-refuses
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_ODB) --out $(BUILD)/scan_shift

scan-shift-refuses:
	openroad -python -no_splash -exit tests/cases/broken_chain.py --placed $(SCAN_ODB) --damage cut \
	  --out $(BUILD)/scan_shift/cases/cut.odb
	python3 scripts/scan_shift.py $(BUILD)/scan_shift/cases/cut.odb --out $(BUILD)/scan_shift/cut \
	  > $(BUILD)/scan_shift/cut.txt; status=$$?; cat $(BUILD)/scan_shift/cut.txt; test $$status -eq 1
	grep "^scan_shift: chain 3: .* is not driven" $(BUILD)/scan_shift/cut.txt
	grep "^chain 3: first mismatch" $(BUILD)/scan_shift/cut.txt

reset-xcheck:
	scripts/reset_xcheck.sh --out $(BUILD)/reset_xcheck

reset-xcheck-refuses:
	python3 tests/cases/unreset_rd_valid.py --rtl rtl --out $(BUILD)/reset_xcheck/unreset_rd_valid/rtl
	scripts/reset_xcheck.sh --rtl $(BUILD)/reset_xcheck/unreset_rd_valid/rtl --out $(BUILD)/reset_xcheck/unreset_rd_valid \
	  > $(BUILD)/reset_xcheck/unreset_rd_valid.txt; status=$$?; cat $(BUILD)/reset_xcheck/unreset_rd_valid.txt; test $$status -eq 1
	grep "sh\*_rd_valid is x" $(BUILD)/reset_xcheck/unreset_rd_valid.txt
	grep "^RESET XCHECK FAIL" $(BUILD)/reset_xcheck/unreset_rd_valid.txt
