# hand-off views
# every view of both levels goes to build/views/LEVEL from the final layouts,
# and is read back in fresh sessions before make views ends. The lane's
# abstract and models are the files that the top's layout and sign-off read,
# copied, and SHA256SUMS lists each folder's files
HANDOFF := build/views
VIEW_MODES := func shift
CELL_LEF := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_typ := $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast := $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib

# what each level's read-back needs besides its own views
# the top reads the lane's hand-off views, so both sets are read together
$(LANE)_READ_LEFS := $(TECH_LEF) $(CELL_LEF)
$(LANE)_READ_LIBS = $(CELL_LIB_$(1))
$(TOP)_READ_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(HANDOFF)/$(LANE)/$(LANE).lef
$(TOP)_READ_LIBS = $(CELL_LIB_$(1)) $(SRAM_LIB_$(1)) $(HANDOFF)/$(LANE)/$(LANE)_$(1).lib

# one read-back session: level, views folder, corner, session, log
# a warning or error in the log stops it, as does any failed check
define read_back
	@mkdir -p $(dir $(5))
	@echo "read-back of $(1) at $(3) ($(4)) > $(5)"
	@LEVEL=$(1) VIEWS=$(2) CORNER=$(3) SESSION=$(4) PORTS=$(dir $(5))ports.txt \
	  LEFS="$($(1)_READ_LEFS)" LIBS="$(call $(1)_READ_LIBS,$(3))" \
	  $(PNR) flow/lib/read_views.tcl > $(5) 2>&1 || { tail -n 5 $(5); exit 1; }
	@if grep -E '^\[?(WARNING|ERROR)|^(Warning|Error)' $(5); then echo "read-back of $(1) at $(3) ($(4)) warned"; exit 1; fi
endef

# port timing of one mode at every corner: level, views folder, mode, logs
# the delivered SDC are read in a session with no helper, and the level's own
# constraints with the helper in another, which compares the two
$(TOP)_OWN_SDC = constraints/$(TOP)/$(1).sdc
$(LANE)_OWN_SDC = constraints/$(LANE)/$(1).sdc
CORNER_LIBS = $(foreach corner,$(CORNERS),$(corner) {$(call $(1)_READ_LIBS,$(corner))})

define read_ports
	@echo "port timing of $(1) in $(3) > $(4)/ports_delivered_$(3).log, $(4)/ports_own_$(3).log"
	@LEVEL=$(1) VIEWS=$(2) CORNER="all corners" SESSION=delivered MODE=$(3) PORTS=$(4)/ports.txt TABLE=$(4)/ports_delivered_$(3).txt \
	  LEFS="$($(1)_READ_LEFS)" LIBS="" CORNER_LIBS="$(call CORNER_LIBS,$(1))" \
	  $(PNR) flow/lib/read_views.tcl > $(4)/ports_delivered_$(3).log 2>&1 || { tail -n 5 $(4)/ports_delivered_$(3).log; exit 1; }
	@LEVEL=$(1) VIEWS=$(2) CORNER="all corners" SESSION=own MODE=$(3) PORTS=$(4)/ports.txt TABLE=$(4)/ports_own_$(3).txt \
	  OWN_SDC=$(call $(1)_OWN_SDC,$(3)) DELIVERED_TABLE=$(4)/ports_delivered_$(3).txt \
	  LEFS="$($(1)_READ_LEFS)" LIBS="" CORNER_LIBS="$(call CORNER_LIBS,$(1))" \
	  $(PNR) flow/lib/read_views.tcl > $(4)/ports_own_$(3).log 2>&1 || { tail -n 5 $(4)/ports_own_$(3).log; exit 1; }
	@if grep -E '^\[?(WARNING|ERROR)|^(Warning|Error)' $(4)/ports_delivered_$(3).log $(4)/ports_own_$(3).log; then \
	  echo "port timing of $(1) in $(3) warned"; exit 1; fi
endef

define read_back_level
	$(foreach corner,$(CORNERS),$(call read_back,$(1),$(2),$(corner),netlist,$(3)/netlist_$(corner).log)
)
	$(foreach corner,$(CORNERS),$(call read_back,$(1),$(2),$(corner),abstract,$(3)/abstract_$(corner).log)
)
	$(call read_back,$(1),$(2),typ,supplies,$(3)/supplies.log)
	$(foreach mode,$(VIEW_MODES),$(call read_ports,$(1),$(2),$(mode),$(3))
)
endef

define level_handoff
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/views/$(1).lef build/$(1)/$(1).gds flow/lib/view_sdc.tcl \
  $$(wildcard constraints/$(1)/*.sdc) flow/lib/read_views.tcl
	@rm -rf $(HANDOFF)/$(1) build/$(1)/logs/read_back
	@mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/views/$(1).lef build/$(1)/views/$(1).v build/$(1)/views/$(1)_supplies.v $(HANDOFF)/$(1)/
	cp $(foreach corner,$(CORNERS),build/$(1)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	$(foreach corner,$(CORNERS),cp build/$(1)/final_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	$(foreach mode,$(VIEW_MODES),MODE_SDC=constraints/$(1)/$(mode).sdc VIEW_SDC=$(HANDOFF)/$(1)/$(1)_$(mode).sdc VIEW_STAGE=$(VIEW_STAGE) \
	  $$($(1)_STAGE) flow/lib/view_sdc.tcl > build/$(1)/logs/view_sdc_$(mode).log 2>&1 || { tail -n 5 build/$(1)/logs/view_sdc_$(mode).log; exit 1; };)
	$$(call read_back_level,$(1),$(HANDOFF)/$(1),build/$(1)/logs/read_back)
	cp build/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).gds
	cd $(HANDOFF)/$(1) && sha256sum $(1)* > SHA256SUMS
endef
$(foreach block,$(BLOCKS),$(eval $(call level_handoff,$(block))))

# the top's read-back takes the lane's hand-off abstract and models
$(HANDOFF)/$(TOP)/$(TOP).gds: $(HANDOFF)/$(LANE)/$(LANE).gds

# the read-back on a damaged copy of the lane's views, which must stop
# each case's script damages the copy, and the log must name the fault
VIEW_CASES := views_unannotated_net views_missing_pin views_sourced_helper
views_unannotated_net_MESSAGE := unannotated and .* with loads
views_missing_pin_MESSAGE := the abstract has no pin
views_sourced_helper_MESSAGE := sources a file at line 1 (/opt/signoff/sdc.tcl)

define view_case
check-$(1): $(HANDOFF)/$(LANE)/$(LANE).gds tests/cases/$(1)/damage.sh
	@rm -rf build/$(LANE)/cases/$(1)
	@mkdir -p build/$(LANE)/cases/$(1)
	@cp -r $(HANDOFF)/$(LANE) build/$(LANE)/cases/$(1)/views
	@bash tests/cases/$(1)/damage.sh build/$(LANE)/cases/$(1)/views $(LANE)
	@if $(MAKE) -s --no-print-directory read-back-case CASE_VIEWS=build/$(LANE)/cases/$(1)/views \
	  CASE_LOGS=build/$(LANE)/cases/$(1)/logs > build/$(LANE)/cases/$(1)/read_back.log 2>&1; then \
	  echo "$(1): the read-back passed the damaged views"; exit 1; fi
	@grep -q "^Error: read-back.*$$($(1)_MESSAGE)" build/$(LANE)/cases/$(1)/logs/*.log || \
	  { echo "$(1): the read-back failed for another reason"; tail -n 5 build/$(LANE)/cases/$(1)/read_back.log; exit 1; }
	@echo "$(1): the read-back stopped as expected"
.PHONY: check-$(1)
endef
$(foreach case,$(VIEW_CASES),$(eval $(call view_case,$(case))))

read-back-case:
	$(call read_back_level,$(LANE),$(CASE_VIEWS),$(CASE_LOGS))

views: $(HANDOFF)/$(LANE)/$(LANE).gds $(HANDOFF)/$(TOP)/$(TOP).gds $(addprefix check-,$(VIEW_CASES)) check-pin-table-case
.PHONY: views read-back-case

# pin tables of the integration notes, from the hand-off abstracts; the output
# is committed, and the case shows the generator stopping on a pin that
# touches no edge
PIN_TABLES := doc/integration_pins.rst

pin-tables: $(HANDOFF)/$(LANE)/$(LANE).gds $(HANDOFF)/$(TOP)/$(TOP).gds scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_TABLES) $(foreach level,$(LANE) $(TOP),$(level)=$(HANDOFF)/$(level)/$(level).lef)

check-pin-table-case: $(HANDOFF)/$(LANE)/$(LANE).gds scripts/pin_table.py
	@mkdir -p build/$(LANE)/cases/pin_table
	@sed 's/^        RECT  0 409.82 1 410.02 ;/        RECT  5 409.82 6 410.02 ;/' $(HANDOFF)/$(LANE)/$(LANE).lef \
	  > build/$(LANE)/cases/pin_table/$(LANE).lef
	@if cmp -s $(HANDOFF)/$(LANE)/$(LANE).lef build/$(LANE)/cases/pin_table/$(LANE).lef; then \
	  echo "pin table case: the damage found no pin shape to move"; exit 1; fi
	@if python3 scripts/pin_table.py build/$(LANE)/cases/pin_table/pins.rst \
	  $(LANE)=build/$(LANE)/cases/pin_table/$(LANE).lef > build/$(LANE)/cases/pin_table/pin_table.log 2>&1; then \
	  echo "pin table case: a pin off the edge passed"; exit 1; fi
	@grep -q "touches no edge" build/$(LANE)/cases/pin_table/pin_table.log || \
	  { echo "pin table case: failed for another reason"; cat build/$(LANE)/cases/pin_table/pin_table.log; exit 1; }
	@echo "pin table case: a pin off the edge stopped the generator"
.PHONY: pin-tables check-pin-table-case

# drop-in check of both levels against an earlier release
# DROP_IN_LEF, DROP_IN_DEF and DROP_IN_LANE_LEF name that release's top
# abstract, top final DEF and lane abstract, built from its own commit; pins,
# sizes, die area and macro places must match
DROP_IN_LEF ?=
DROP_IN_DEF ?=
DROP_IN_LANE_LEF ?=
# top pins that the new release adds on purpose, as name patterns
DROP_IN_ADDED ?=
DROP_IN_CASE := build/$(TOP)/cases/drop_in

drop-in: build/$(TOP)/views/$(TOP).lef build/$(TOP)/final.odb $(LANE_VIEWS)/$(LANE).lef
	@test -f "$(DROP_IN_LEF)" && test -f "$(DROP_IN_DEF)" && test -f "$(DROP_IN_LANE_LEF)" || \
	  { echo "drop-in: DROP_IN_LEF, DROP_IN_DEF and DROP_IN_LANE_LEF must name the earlier release's abstracts and final DEF"; exit 1; }
	python3 scripts/drop_in.py $(foreach pattern,$(DROP_IN_ADDED),--added '$(pattern)') $(DROP_IN_LEF) build/$(TOP)/views/$(TOP).lef $(DROP_IN_DEF) build/$(TOP)/final.def \
	  $(DROP_IN_LANE_LEF) $(LANE_VIEWS)/$(LANE).lef

# one top pin, one lane pin and one SRAM moved in copies of this layout's files
check-drop-in-case: build/$(TOP)/views/$(TOP).lef build/$(TOP)/final.odb $(LANE_VIEWS)/$(LANE).lef
	@mkdir -p $(DROP_IN_CASE)
	@sed 's/^        RECT  0 990.26 1 990.46 ;/        RECT  0 990.68 1 990.88 ;/' build/$(TOP)/views/$(TOP).lef > $(DROP_IN_CASE)/$(TOP).lef
	@sed 's/^        RECT  0 199.82 1 200.02 ;/        RECT  0 200.24 1 200.44 ;/' $(LANE_VIEWS)/$(LANE).lef > $(DROP_IN_CASE)/$(LANE).lef
	@sed 's/^\(    - u_frame_store.u_sram_0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( \)\([0-9]*\) /\1100800 /' \
	  build/$(TOP)/final.def > $(DROP_IN_CASE)/final.def
	@if python3 scripts/drop_in.py build/$(TOP)/views/$(TOP).lef $(DROP_IN_CASE)/$(TOP).lef \
	  build/$(TOP)/final.def $(DROP_IN_CASE)/final.def $(LANE_VIEWS)/$(LANE).lef $(DROP_IN_CASE)/$(LANE).lef \
	  > $(DROP_IN_CASE)/result.txt; then \
	  echo "drop-in: the moved pins and SRAM passed"; exit 1; fi
	@grep -q '^pin s_axis_tdata\[0\]: ' $(DROP_IN_CASE)/result.txt && grep -q '^lane pin in_valid: ' $(DROP_IN_CASE)/result.txt && \
	  grep -q '^macro u_frame_store.u_sram_0.u_macro: ' $(DROP_IN_CASE)/result.txt || \
	  { echo "drop-in: the case failed for another reason"; cat $(DROP_IN_CASE)/result.txt; exit 1; }
	@echo "drop-in: the moved pins and SRAM were found"
	@cut -c1-120 $(DROP_IN_CASE)/result.txt | sed 's/^/  /'

.PHONY: drop-in check-drop-in-case
