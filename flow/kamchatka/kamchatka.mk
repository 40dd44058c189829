# top placement picture
TOP_PICTURE_RUN = LAYOUT=build/$(TOP)/place.def PICTURE=build/$(TOP)/pictures/place.png RESOLUTION=2 \
  MACRO_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/$(LANE).lef" $(PICTURE) flow/lib/picture.tcl

build/$(TOP)/stamps/picture: build/$(TOP)/place.odb flow/lib/picture.tcl FORCE
	$(call write_stamp,$(TOP_PICTURE_RUN))

build/$(TOP)/pictures/place.png: build/$(TOP)/stamps/picture
	$(call run_step,$(TOP_PICTURE_RUN),build/$(TOP)/logs/picture.log)

top-picture: build/$(TOP)/pictures/place.png
.PHONY: top-picture

# the top's stream takes the lane's layout in place of its abstract
build/$(TOP)/stamps/gds: build/$(LANE)/$(LANE).gds

# final picture
TOP_FINAL_PICTURE_RUN = LAYOUT=build/$(TOP)/final.def PICTURE=build/$(TOP)/pictures/top.png RESOLUTION=2 \
  MACRO_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/$(LANE).lef" $(PICTURE) flow/lib/picture.tcl

build/$(TOP)/stamps/final_picture: build/$(TOP)/final.odb flow/lib/picture.tcl FORCE
	$(call write_stamp,$(TOP_FINAL_PICTURE_RUN))

build/$(TOP)/pictures/top.png: build/$(TOP)/stamps/final_picture
	$(call run_step,$(TOP_FINAL_PICTURE_RUN),build/$(TOP)/logs/final_picture.log)

top-final-picture: build/$(TOP)/pictures/top.png
.PHONY: top-final-picture

# flat timing across both levels, one corner a run
# it times the final netlists with each level's parasitics of the corner, as
# the views stages write them. Typical is timed too, for the clock insertion.
# FLAT_BUILD names the top's folder, and LANE_BUDGET_BUILD the folder that
# holds the lane's layout for the budget check, which writes its reports there
FLAT_BUILD ?= build/$(TOP)
LANE_BUDGET_BUILD ?= build/$(LANE)
FLAT_CORNERS := slow fast
FLAT_TIMING_CORNERS := slow typ fast
FLAT_PARTS := $(foreach lane,0 1 2 3,u_lane_$(lane) build/$(LANE))
FLAT_INPUTS := $(FLAT_BUILD)/final.v build/$(LANE)/final.v \
  $(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_BUILD)/final_$(corner).spef build/$(LANE)/final_$(corner).spef)

flat-timing: $(FLAT_INPUTS) flow/lib/flat_timing.tcl
	@mkdir -p $(FLAT_BUILD)/logs
	@for corner in $(FLAT_TIMING_CORNERS); do \
	  echo "flat timing at the $$corner corner > $(FLAT_BUILD)/logs/flat_$$corner.log"; \
	  CORNER=$$corner PARTS="$(FLAT_PARTS)" BLOCK=$(TOP) BUILD=$(FLAT_BUILD) $(PNR) flow/lib/flat_timing.tcl \
	    > $(FLAT_BUILD)/logs/flat_$$corner.log 2>&1 || { tail -n 30 $(FLAT_BUILD)/logs/flat_$$corner.log; exit 1; }; \
	done
.PHONY: flat-timing

# the lanes' placed contexts and the lane budget against them
# one mode and corner a run, since the figures are read from pin properties,
# which would mix the modes' scenes
FLAT_MODES := func shift

lane-context: $(FLAT_INPUTS) flow/lib/flat_design.tcl flow/lib/boundary.tcl flow/lib/lane_context.tcl
	@mkdir -p $(FLAT_BUILD)/logs
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "lane context in $$mode at the $$corner corner > $(FLAT_BUILD)/logs/context_$${mode}_$$corner.log"; \
	  CORNER=$$corner MODE=$$mode PARTS="$(FLAT_PARTS)" BLOCK=$(TOP) BUILD=$(FLAT_BUILD) $(PNR) flow/lib/lane_context.tcl \
	    > $(FLAT_BUILD)/logs/context_$${mode}_$$corner.log 2>&1 || { tail -n 30 $(FLAT_BUILD)/logs/context_$${mode}_$$corner.log; exit 1; }; \
	done; done

lane-budget: lane-context flow/lib/boundary.tcl flow/lib/lane_budget.tcl
	@mkdir -p $(LANE_BUDGET_BUILD)/logs
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "lane budget in $$mode at the $$corner corner > $(LANE_BUDGET_BUILD)/logs/budget_$${mode}_$$corner.log"; \
	  CORNER=$$corner MODE=$$mode CONTEXT=$(FLAT_BUILD)/reports/context_$${mode}_$$corner.txt BLOCK=$(LANE) BUILD=$(LANE_BUDGET_BUILD) \
	    $(PNR) flow/lib/lane_budget.tcl > $(LANE_BUDGET_BUILD)/logs/budget_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 30 $(LANE_BUDGET_BUILD)/logs/budget_$${mode}_$$corner.log; exit 1; }; \
	done; done
.PHONY: lane-context lane-budget

# the two checks above, each on a bad input
# flat timing under an 8 ns setup uncertainty, and the lane's first budget
# against the contexts, both of which must fail for the stated reason
FLAT_CASE := tests/cases/flat_uncertainty
BUDGET_CASE := tests/cases/budget_first_set

check-flat-case: $(FLAT_INPUTS) flow/lib/flat_timing.tcl
	@mkdir -p build/$(TOP)/cases/flat
	@ln -sf ../../final.v build/$(TOP)/cases/flat/final.v
	@ln -sf ../../final_slow.spef build/$(TOP)/cases/flat/final_slow.spef
	@if CORNER=slow PARTS="$(FLAT_PARTS)" BLOCK=$(TOP) BUILD=build/$(TOP)/cases/flat BLOCK_FOLDER=$(FLAT_CASE) \
	  $(PNR) flow/lib/flat_timing.tcl > build/$(TOP)/cases/flat/flat_timing.log 2>&1; then \
	  echo "flat timing passed under an 8 ns setup uncertainty"; exit 1; fi
	@grep -q "setup of design in func_slow" build/$(TOP)/cases/flat/flat_timing.log || \
	  { echo "flat timing failed the case for another reason"; tail -n 20 build/$(TOP)/cases/flat/flat_timing.log; exit 1; }
	@echo "flat timing failed the design's setup under an 8 ns uncertainty"

check-budget-case: lane-context flow/lib/lane_budget.tcl
	@mkdir -p build/$(LANE)/cases/budget
	@ln -sf ../../final.odb build/$(LANE)/cases/budget/final.odb
	@for corner in $(FLAT_CORNERS); do ln -sf ../../final_$$corner.spef build/$(LANE)/cases/budget/final_$$corner.spef; done
	@if CORNER=slow MODE=func CONTEXT=build/$(TOP)/reports/context_func_slow.txt BLOCK=$(LANE) \
	  BUILD=build/$(LANE)/cases/budget BLOCK_FOLDER=$(BUDGET_CASE) \
	  $(PNR) flow/lib/lane_budget.tcl > build/$(LANE)/cases/budget/lane_budget.log 2>&1; then \
	  echo "the lane's first budget passed against the placed contexts"; exit 1; fi
	@grep -q "cfg_\* slew_max" build/$(LANE)/cases/budget/lane_budget.log || \
	  { echo "the budget check failed the case for another reason"; tail -n 20 build/$(LANE)/cases/budget/lane_budget.log; exit 1; }
	@echo "the budget check found the first budget's edges too fast for the placed contexts"
.PHONY: check-flat-case check-budget-case
