include tools/tools.mk

LANE := kamchatka_lane
TOP := kamchatka
BLOCKS := $(LANE) $(TOP)
CORNERS := slow typ fast

PACKAGE := rtl/kamchatka_pkg.sv
LANE_RTL = $(PACKAGE) rtl/kamchatka_clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/lane/*.sv))

SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LEF := $(KIT_SRAM)/lef/$(SRAM).lef
SRAM_SLOW_LIB := $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
LANE_VIEWS := build/$(LANE)/views
LANE_SLOW_VIEW = $(wildcard $(LANE_VIEWS)/$(LANE)_slow.lib)

FLOW_LIB := flow/lib/contract.tcl flow/lib/settings.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/trees.tcl

.PHONY: all synth ci-flow early equivalence check-floorplan check-floorplan-case check-eco-case check-flow-guards lane-views versions FORCE
.DELETE_ON_ERROR:

all: ci-flow

# content stamps
# a stamp holds the hashes of a stage's inputs and its command, and is only
# rewritten when they change, so make redoes a stage for new content and
# never for a newer date alone
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_step
	@mkdir -p $(dir $(2))
	@echo '$(1) > $(2)'
	@$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# synthesis
LANE_SYNTH = $(SYNTH) top $(LANE) out build/synth/$(LANE) \
  sdc constraints/$(LANE)/func.sdc rtl "$(LANE_RTL)"
TOP_SYNTH = $(SYNTH) top $(TOP) out build/synth/$(TOP) \
  sdc constraints/$(TOP)/func.sdc rtl "$(TOP_RTL)" \
  blackboxes "$(if $(LANE_SLOW_VIEW),,$(LANE))" macro_libs "$(LANE_SLOW_VIEW) $(SRAM_SLOW_LIB)"

build/synth/$(LANE)/inputs.stamp: $(LANE_RTL) tools/synth.tcl constraints/$(LANE)/func.sdc FORCE
	$(call write_stamp,$(LANE_SYNTH))

build/synth/$(TOP)/inputs.stamp: $(TOP_RTL) tools/synth.tcl constraints/$(TOP)/func.sdc $(LANE_SLOW_VIEW) FORCE
	$(call write_stamp,$(TOP_SYNTH))

build/synth/$(LANE)/$(LANE).v: build/synth/$(LANE)/inputs.stamp
	$(call run_step,$(LANE_SYNTH),build/synth/$(LANE)/synth.log)

build/synth/$(TOP)/$(TOP).v: build/synth/$(TOP)/inputs.stamp
	$(call run_step,$(TOP_SYNTH),build/synth/$(TOP)/synth.log)

synth: build/synth/$(LANE)/$(LANE).v build/synth/$(TOP)/$(TOP).v

# the top is laid out and timed against the lane's views, so each of its
# stages is redone when they change
LANE_VIEW_FILES := $(LANE_VIEWS)/$(LANE).lef $(foreach corner,$(CORNERS),$(LANE_VIEWS)/$(LANE)_$(corner).lib)
$(TOP)_VIEWS := $(LANE_VIEW_FILES)
# the lane budget's clock latency bounds the lanes' clk pins in the top's tree
$(TOP)_VIEWS += constraints/$(LANE)/budget.sdc

# layout stages of each block
define block_stages
# the ECO's own targets concern only its stage
$(1)_FILES = $$(filter-out flow/$(1)/eco.tcl,$$(wildcard flow/$(1)/*.tcl)) $$(wildcard constraints/$(1)/*.sdc) $$($(1)_VIEWS)
$(1)_STAGE = BLOCK=$(1) BUILD=build/$(1) PLACE_HOOK=$(PLACE_HOOK) $(PNR)

build/$(1)/stamps/floorplan: build/synth/$(1)/$(1).v $(FLOW_LIB) flow/lib/floorplan.tcl $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_STAGE) flow/lib/floorplan.tcl)

build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run_step,$$($(1)_STAGE) flow/lib/floorplan.tcl,build/$(1)/logs/floorplan.log)

build/$(1)/stamps/place: build/$(1)/floorplan.odb $(FLOW_LIB) flow/lib/report.tcl flow/lib/spares.tcl flow/lib/place.tcl $(PLACE_HOOK) $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_STAGE) flow/lib/place.tcl)

build/$(1)/place.odb: build/$(1)/stamps/place
	$$(call run_step,$$($(1)_STAGE) flow/lib/place.tcl,build/$(1)/logs/place.log)

$(1)-synth: build/synth/$(1)/$(1).v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-place: build/$(1)/place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-place
endef
$(foreach block,$(BLOCKS),$(eval $(call block_stages,$(block))))

# stages past placement
# clock tree, routing, the ECO and the final layout with its stream and picture
BACK_BLOCKS := $(LANE) $(TOP)
$(TOP)_MACRO_GDS = $(KIT_SRAM)/gds/$(SRAM).gds build/$(LANE)/$(LANE).gds
$(TOP)_MACRO_LEFS = $(SRAM_LEF) $(LANE_VIEWS)/$(LANE).lef
BACK_LIB := $(FLOW_LIB) flow/lib/report.tcl flow/lib/scenes.tcl
STREAM := klayout -zz
TECH_LEF := $(shell echo 'set layout_only 1; source flow/lib/settings.tcl; puts $$tech_lef' | tclsh)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

define back_stages
$(1)_BACK_STAGE = BLOCK=$(1) BUILD=build/$(1) CTS_HOOK=$(CTS_HOOK) ROUTE_HOOK=$(ROUTE_HOOK) HOLD_HOOK=$(HOLD_HOOK) FINAL_HOOK=$(FINAL_HOOK) $(PNR)

build/$(1)/stamps/cts: build/$(1)/place.odb $(BACK_LIB) flow/lib/cts.tcl $(CTS_HOOK) $(HOLD_HOOK) $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_BACK_STAGE) flow/lib/cts.tcl)

build/$(1)/cts.odb: build/$(1)/stamps/cts
	$$(call run_step,$$($(1)_BACK_STAGE) flow/lib/cts.tcl,build/$(1)/logs/cts.log)

build/$(1)/stamps/route: build/$(1)/cts.odb $(BACK_LIB) flow/lib/route.tcl $(ROUTE_HOOK) $(HOLD_HOOK) $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_BACK_STAGE) flow/lib/route.tcl)

build/$(1)/route.odb: build/$(1)/stamps/route
	$$(call run_step,$$($(1)_BACK_STAGE) flow/lib/route.tcl,build/$(1)/logs/route.log)

# the ECO mends what routing left, on the routed database
build/$(1)/stamps/eco: build/$(1)/route.odb $(BACK_LIB) flow/lib/eco.tcl flow/$(1)/eco.tcl $(ROUTE_HOOK) $(HOLD_HOOK) $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_BACK_STAGE) flow/lib/eco.tcl)

build/$(1)/eco.odb: build/$(1)/stamps/eco
	$$(call run_step,$$($(1)_BACK_STAGE) flow/lib/eco.tcl,build/$(1)/logs/eco.log)

build/$(1)/stamps/final: build/$(1)/eco.odb $(BACK_LIB) flow/lib/finish.tcl $(FINAL_HOOK) $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_BACK_STAGE) flow/lib/finish.tcl)

build/$(1)/final.odb: build/$(1)/stamps/final
	$$(call run_step,$$($(1)_BACK_STAGE) flow/lib/finish.tcl,build/$(1)/logs/final.log)

$(1)_STREAM = $(STREAM) -rd layout_def=build/$(1)/final.def -rd gds=build/$(1)/$(1).gds -rd tech_lef=$(TECH_LEF) \
  -rd macro_gds="$$($(1)_MACRO_GDS)" -rd macro_lefs="$$($(1)_MACRO_LEFS)" -r flow/lib/stream.py

build/$(1)/stamps/gds: build/$(1)/final.odb flow/lib/stream.py FORCE
	$$(call write_stamp,$$($(1)_STREAM))

build/$(1)/$(1).gds: build/$(1)/stamps/gds
	$$(call run_step,$$($(1)_STREAM),build/$(1)/logs/stream.log)

$(1)-cts: build/$(1)/cts.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-final: build/$(1)/final.odb build/$(1)/$(1).gds
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final
endef
$(foreach block,$(BACK_BLOCKS),$(eval $(call back_stages,$(block))))

# lane picture for the README
LANE_PICTURE_RUN = LAYOUT=build/$(LANE)/final.def PICTURE=build/$(LANE)/pictures/lane.png RESOLUTION=0.5 \
  MACRO_LEFS="" $(PICTURE) flow/lib/picture.tcl

build/$(LANE)/stamps/picture: build/$(LANE)/final.odb flow/lib/picture.tcl FORCE
	$(call write_stamp,$(LANE_PICTURE_RUN))

build/$(LANE)/pictures/lane.png: build/$(LANE)/stamps/picture
	$(call run_step,$(LANE_PICTURE_RUN),build/$(LANE)/logs/picture.log)

lane-picture: build/$(LANE)/pictures/lane.png
.PHONY: lane-picture

# timing views and abstracts
# each corner is written by a run of its own, since with several corners
# loaded every view takes the slow corner's clock to output. The lane's views
# serve the top's layout and sign-off, and the top's serve the chip
VIEW_STAGE := final

define level_views
build/$(1)/stamps/views: build/$(1)/$(VIEW_STAGE).odb flow/lib/settings.tcl flow/lib/views.tcl $$($(1)_FILES) FORCE
	$$(call write_stamp,$$($(1)_STAGE) flow/lib/views.tcl $(VIEW_STAGE))

build/$(1)/views/$(1).lef: build/$(1)/stamps/views
	@mkdir -p build/$(1)/logs
	@for corner in $(CORNERS); do \
	  echo "views at the $$$$corner corner > build/$(1)/logs/views_$$$$corner.log"; \
	  CORNER=$$$$corner VIEW_STAGE=$(VIEW_STAGE) $$($(1)_STAGE) flow/lib/views.tcl \
	    > build/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -n 30 build/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

build/$(1)/views/$(1)_%.lib build/$(1)/$(VIEW_STAGE)_%.spef: build/$(1)/views/$(1).lef ;
endef
$(foreach block,$(BLOCKS),$(eval $(call level_views,$(block))))

lane-views: $(LANE_VIEWS)/$(LANE).lef
top-views: build/$(TOP)/views/$(TOP).lef
.PHONY: top-views

# floorplan and scan targets
check-floorplan: build/$(LANE)/place.odb
	$(call run_step,BLOCK=$(LANE) BUILD=build/$(LANE) $(PNR) flow/lib/check_floorplan.tcl,build/$(LANE)/logs/check_floorplan.log)

# the case holds one output pin on the wrong edge, and the check has to say so
FLOORPLAN_CASE := tests/cases/floorplan_pin_side
check-floorplan-case:
	@mkdir -p build/$(LANE)/cases/reports
	@if BLOCK=$(LANE) BUILD=build/$(LANE)/cases BLOCK_FOLDER=$(FLOORPLAN_CASE) LAYOUT=$(FLOORPLAN_CASE)/place.def \
	  $(PNR) flow/lib/check_floorplan.tcl > build/$(LANE)/cases/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a layout with a misplaced pin"; exit 1; fi
	@grep -q "pin q on the west side, not east" build/$(LANE)/cases/reports/check_floorplan.txt || \
	  { echo "floorplan check failed the case for another reason"; cat build/$(LANE)/cases/reports/check_floorplan.txt; exit 1; }
	@echo "floorplan check found the misplaced pin"

# the case gives the routed lane data inputs that arrive after the next edge,
# and the ECO stage has to stop on the miss that it cannot mend
ECO_CASE := tests/cases/eco_miss
ECO_CASE_BUILD := build/$(LANE)/cases/eco_miss

check-eco-case: build/$(LANE)/route.odb
	@mkdir -p $(ECO_CASE_BUILD)/reports
	@cp build/$(LANE)/route.odb build/$(LANE)/route.spef $(ECO_CASE_BUILD)/
	@if BLOCK=$(LANE) BUILD=$(ECO_CASE_BUILD) BLOCK_FOLDER=$(ECO_CASE) ROUTE_HOOK=$(ROUTE_HOOK) \
	  $(PNR) flow/lib/eco.tcl > $(ECO_CASE_BUILD)/eco.log 2>&1; then \
	  echo "the ECO stage passed a lane with a miss that it cannot mend"; exit 1; fi
	@grep -q "^Error.*the ECO leaves misses: slow setup -" $(ECO_CASE_BUILD)/eco.log || \
	  { echo "the ECO stage failed the case for another reason"; tail -n 5 $(ECO_CASE_BUILD)/eco.log; exit 1; }
	@echo "the ECO stage stopped on the miss"

# cells that each level's ECO stage added, by cause
eco-cells:
	python3 scripts/eco_cells.py build/$(LANE)/route.v build/$(LANE)/eco.v --report build/$(LANE)/reports/eco_cells.txt
	python3 scripts/eco_cells.py build/$(TOP)/route.v build/$(TOP)/eco.v --report build/$(TOP)/reports/eco_cells.txt
.PHONY: eco-cells

# hold of every endpoint of a routed database under the tree stage's and the
# routing stage's estimates and extracted, from which the stages' hold
# margins are derived
DRIFT_BLOCK ?= $(TOP)
DRIFT_RUN = BLOCK=$(DRIFT_BLOCK) BUILD=build/$(DRIFT_BLOCK) DRIFT_STAGE=route DRIFT_SPEF=build/$(DRIFT_BLOCK)/route.spef \
  DRIFT_TABLE=build/$(DRIFT_BLOCK)/reports/hold_drift.tsv $(PNR) flow/lib/hold_drift.tcl

hold-drift: build/$(DRIFT_BLOCK)/route.odb
	$(call run_step,$(DRIFT_RUN),build/$(DRIFT_BLOCK)/logs/hold_drift.log)
	python3 scripts/hold_drift.py build/$(DRIFT_BLOCK)/reports/hold_drift.tsv --report build/$(DRIFT_BLOCK)/reports/hold_drift.txt
.PHONY: hold-drift

# flow guards
# each case breaks one rule in a copy of the lane's settings, and the floorplan
# stage has to stop on it with the expected message
FLOW_CASES := flow_unmatched_name flow_unconstrained_output flow_illegal_macro flow_open_supply
flow_unmatched_name_MESSAGE := not found
flow_unconstrained_output_MESSAGE := unconstrained endpoint
flow_illegal_macro_MESSAGE := lies outside the core
flow_open_supply_MESSAGE := supply pins unconnected

define flow_case
check-$(1): build/synth/$(LANE)/$(LANE).v
	@mkdir -p build/$(LANE)/cases/$(1)
	@if BLOCK=$(LANE) BUILD=build/$(LANE)/cases/$(1) BLOCK_FOLDER=tests/cases/$(1) \
	  $(PNR) flow/lib/floorplan.tcl > build/$(LANE)/cases/$(1)/floorplan.log 2>&1; then \
	  echo "$(1): the floorplan stage passed"; exit 1; fi
	@grep -q "^Error.*$$($(1)_MESSAGE)" build/$(LANE)/cases/$(1)/floorplan.log || \
	  { echo "$(1): the floorplan stage failed for another reason"; tail -n 5 build/$(LANE)/cases/$(1)/floorplan.log; exit 1; }
	@echo "$(1): stopped as expected"
.PHONY: check-$(1)
endef
$(foreach case,$(FLOW_CASES),$(eval $(call flow_case,$(case))))

check-flow-guards: $(addprefix check-,$(FLOW_CASES))

# equivalence of the lane's last netlist with its RTL, in operation
LANE_LAST_STAGE := place
equivalence: build/$(LANE)/$(LANE_LAST_STAGE).odb build/synth/$(LANE)/$(LANE).v
	$(call run_step,$(EQUIV) top $(LANE) netlist build/$(LANE)/$(LANE_LAST_STAGE).v \
	  stages build/synth/$(LANE)/stages folder build/$(LANE)/equivalence rtl "$(LANE_RTL)" \
	  remove scan_out constants "scan_en 0",build/$(LANE)/logs/equivalence.log)

# scan enable timing
# the scan enable must reach every scan flop and clock gate on timed paths in
# the modes that each level names. CI checks the lane's placement, and
# sign-off the final layouts of both levels
SCAN_ENABLE_RUN = STAGE=$(2) BLOCK=$(1) BUILD=build/$(1) $(PNR) flow/lib/check_scan_enable.tcl
SCAN_ENABLE_INPUTS := flow/lib/check_scan_enable.tcl flow/lib/scan_enable.tcl

scan-enable-place: build/$(LANE)/place.odb $(SCAN_ENABLE_INPUTS)
	$(call run_step,$(call SCAN_ENABLE_RUN,$(LANE),place),build/$(LANE)/logs/scan_enable_place.log)

scan-enable-final: build/$(LANE)/final.odb build/$(TOP)/final.odb $(SCAN_ENABLE_INPUTS)
	$(call run_step,$(call SCAN_ENABLE_RUN,$(LANE),final),build/$(LANE)/logs/scan_enable_final.log)
	$(call run_step,$(call SCAN_ENABLE_RUN,$(TOP),final),build/$(TOP)/logs/scan_enable_final.log)

# the case holds the scan enable in shift, as release 5.0's constraints did,
# and the check has to find every pin untimed there
SCAN_ENABLE_CASE := tests/cases/scan_enable_held
SCAN_ENABLE_CASE_BUILD := build/$(LANE)/cases/scan_enable_held

check-scan-enable-case: build/$(LANE)/place.odb $(SCAN_ENABLE_INPUTS)
	@mkdir -p $(SCAN_ENABLE_CASE_BUILD)/reports
	@ln -sf ../../place.odb $(SCAN_ENABLE_CASE_BUILD)/place.odb
	@if STAGE=place BLOCK=$(LANE) BUILD=$(SCAN_ENABLE_CASE_BUILD) BLOCK_FOLDER=$(SCAN_ENABLE_CASE) \
	  $(PNR) flow/lib/check_scan_enable.tcl > $(SCAN_ENABLE_CASE_BUILD)/check.log 2>&1; then \
	  echo "the scan enable check passed a shift mode that holds the scan enable"; exit 1; fi
	@grep -Eq "^Error.*scan enable timing: ([0-9]+) of \1 scan enable pins have no timed setup path from scan_en in shift_slow" \
	  $(SCAN_ENABLE_CASE_BUILD)/check.log || \
	  { echo "the scan enable check failed the case for another reason"; tail -n 5 $(SCAN_ENABLE_CASE_BUILD)/check.log; exit 1; }
	@echo "the scan enable check found every scan enable pin untimed in shift"

.PHONY: scan-enable-place scan-enable-final check-scan-enable-case

ci-flow: check-floorplan check-floorplan-case check-flow-guards equivalence scan-enable-place check-scan-enable-case

# early sign-off of every level
TOP_EARLY = $(if $(wildcard build/$(TOP)/place.def),build/$(TOP)/place.def,build/synth/$(TOP)/$(TOP).v)

early: build/$(LANE)/place.odb build/synth/$(TOP)/$(TOP).v
	signoff run signoff/$(LANE).toml --early build/$(LANE)/place.def
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY)

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

-include flow/kamchatka/kamchatka.mk
-include flow/views.mk
-include tests/scan/scan.mk
-include scripts/dc_current.mk
-include tests/power/power.mk
-include tests/frame_store/frame_store.mk
-include tests/memory_test/memory_test.mk
-include tests/lane/lane.mk
-include tests/spares/spares.mk

# continuous integration
ci:
	bash scripts/ci.sh
.PHONY: ci

# pictures for the README, committed
DOC_PICTURE_RUN = LAYOUT=build/$(1)/final.def PICTURE=doc/pictures/$(2).png RESOLUTION=$(3) \
  MACRO_LEFS="$(4)" $(PICTURE) flow/lib/picture.tcl

doc-pictures: build/$(LANE)/final.odb build/$(TOP)/final.odb lane-views
	$(call run_step,$(call DOC_PICTURE_RUN,$(LANE),lane,1.5,),build/$(LANE)/logs/doc_picture.log)
	$(call run_step,$(call DOC_PICTURE_RUN,$(TOP),top,5,$(SRAM_LEF) $(LANE_VIEWS)/$(LANE).lef),build/$(TOP)/logs/doc_picture.log)
	$(call run_step,DETAIL_REGION=memory_test DETAIL_MARGIN=250 $(call DOC_PICTURE_RUN,$(TOP),top_memory_test,1,$(SRAM_LEF) $(LANE_VIEWS)/$(LANE).lef),build/$(TOP)/logs/doc_picture_detail.log)

# the lane's power by register group and its clock edges, from its sign-off run
LANE_SIGNOFF := build/signoff/$(LANE)

lane-power:
	python3 scripts/lane_power.py $(LANE_SIGNOFF)/report.json $(LANE_SIGNOFF)/power/instances.tsv \
	  $(LANE_SIGNOFF)/activity/activity.tcl

# power of the memory test
# the lane's own analysis on the test's activity, in which it takes no
# pixel, gives each lane's idle power, and the top's analysis on the same
# activity counts each lane at that power, through a configuration made here
MEMORY_POWER := build/memory_power
memory-test-power:
	@mkdir -p $(MEMORY_POWER)
	signoff run signoff/$(LANE).toml --only power -D activity=memory_power --out $(MEMORY_POWER)/lane
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("include = \"signoff/$(TOP).toml\"\nname = \"$(TOP)\"\n\n[power]\nmacro_mw.$(LANE) = %.4f" % figures["power_mw"])' \
	  $(MEMORY_POWER)/lane/report.json > $(MEMORY_POWER)/$(TOP)_memory_test.toml
	signoff run $(MEMORY_POWER)/$(TOP)_memory_test.toml --only power,ir -D activity=memory_power --out $(MEMORY_POWER)/top
.PHONY: memory-test-power

# supply sources of the top's sign-off, from its final straps
power-sources: build/$(TOP)/final.odb
	python3 scripts/power_sources.py build/$(TOP)/final.def signoff/$(TOP).toml

power-sources-check: build/$(TOP)/final.odb
	python3 scripts/power_sources.py --check build/$(TOP)/final.def signoff/$(TOP).toml

# sign-off of every level from a clean checkout
# the lane comes first, since the top's synthesis and layout read its views.
# Each level's DC current check reads the currents of its sign-off run, and
# the hand-off views come last, from the signed-off layouts
signoff:
	$(MAKE) frame-store-checks memory-test-cases lane-checks bank-reads
	$(MAKE) $(LANE)-final lane-views check-floorplan check-eco-case check-scan-enable-case
	$(MAKE) $(TOP)-final top-views flat-timing lane-budget check-flat-case check-budget-case scan-checks scan-enable-final power-sources-check \
	  check-dc-current-case eco-cells check-drop-in-case spare-checks base-layer-case
	signoff run signoff/$(LANE).toml
	$(MAKE) dc-current-lane lane-power
	signoff run signoff/$(TOP).toml
	$(MAKE) dc-current-top
	$(MAKE) views

.PHONY: doc-pictures lane-power power-sources power-sources-check signoff
