# ECO 1, the frame-end flag
# the patches of eco/ apply to a copy of the RTL and the testbench, which the
# resynthesis, the ECO's sign-off and its benches read; release 1.0's sources
# and layout stay as they are
ECO := $(TOP)_eco
ECO_BUILD := build/$(ECO)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_TOP_RTL = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_TB := $(ECO_SOURCES)/tb
ECO_COPY = rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES)/ && \
  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done

$(ECO_BUILD)/stamps/sources: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv tb/cells/*.v) FORCE
	$(call write_stamp,$(ECO_COPY))

$(ECO_SOURCES)/rtl/kamchatka.sv: $(ECO_BUILD)/stamps/sources
	@echo "patched sources in $(ECO_SOURCES)"
	@$(ECO_COPY)
	@touch $@

eco-sources: $(ECO_SOURCES)/rtl/kamchatka.sv
.PHONY: eco-sources

# resynthesis of the patched RTL
# it is the reference of the ECO's equivalence and gives its ceiling on added
# cells; the layout itself is not built from it
ECO_SYNTH = $(SYNTH) top $(TOP) out build/synth/$(ECO) \
  sdc constraints/$(TOP)/func.sdc rtl "$(ECO_TOP_RTL)" \
  blackboxes "" macro_libs "$(LANE_SLOW_VIEW) $(SRAM_SLOW_LIB)"

$(filter-out $(ECO_SOURCES)/rtl/kamchatka.sv,$(ECO_TOP_RTL)): $(ECO_SOURCES)/rtl/kamchatka.sv ;

build/synth/$(ECO)/inputs.stamp: $(ECO_TOP_RTL) tools/synth.tcl constraints/$(TOP)/func.sdc $(LANE_SLOW_VIEW) FORCE
	$(call write_stamp,$(ECO_SYNTH))

build/synth/$(ECO)/$(TOP).v: build/synth/$(ECO)/inputs.stamp
	$(call run_step,$(ECO_SYNTH),build/synth/$(ECO)/synth.log)

eco-synth: build/synth/$(ECO)/$(TOP).v
.PHONY: eco-synth

# the ECO on release 1.0's final layout
ECO_LAYOUT = BLOCK=$(TOP) BUILD=$(ECO_BUILD) ECO_START=build/$(TOP)/final.odb ECO_PARASITICS=build/$(TOP)/final.spef \
  ROUTE_HOOK=$(ROUTE_HOOK) FINAL_HOOK=$(FINAL_HOOK) $(PNR) flow/kamchatka_eco/frame_end.tcl

$(ECO_BUILD)/stamps/final: build/$(TOP)/final.odb build/$(TOP)/final.spef $(BACK_LIB) flow/kamchatka_eco/frame_end.tcl \
  $(ROUTE_HOOK) $(FINAL_HOOK) $($(TOP)_FILES) FORCE
	$(call write_stamp,$(ECO_LAYOUT))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/final
	$(call run_step,$(ECO_LAYOUT),$(ECO_BUILD)/logs/frame_end.log)

ECO_STREAM = $(STREAM) -rd layout_def=$(ECO_BUILD)/final.def -rd gds=$(ECO_BUILD)/$(TOP).gds -rd tech_lef=$(TECH_LEF) \
  -rd macro_gds="$($(TOP)_MACRO_GDS)" -rd macro_lefs="$($(TOP)_MACRO_LEFS)" -r flow/lib/stream.py

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/final.odb build/$(LANE)/$(LANE).gds flow/lib/stream.py FORCE
	$(call write_stamp,$(ECO_STREAM))

$(ECO_BUILD)/$(TOP).gds: $(ECO_BUILD)/stamps/gds
	$(call run_step,$(ECO_STREAM),$(ECO_BUILD)/logs/stream.log)

eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/$(TOP).gds
.PHONY: eco-final

# cells that the ECO added, by cause
ECO_FUNCTION_CELLS := --function '^frame_end_' \
  --function '^u_stream_in[.](line_flag|u_geometry[.](end_on_flag|geometry_[01][[]116[]]))'

eco-cells-eco: $(ECO_BUILD)/final.odb
	python3 scripts/eco_cells.py build/$(TOP)/final.v $(ECO_BUILD)/final.v $(ECO_FUNCTION_CELLS) \
	  --report $(ECO_BUILD)/reports/eco_cells.txt
.PHONY: eco-cells-eco

# timing views of the ECO's top, one corner a run as for the release
$(ECO_BUILD)/stamps/views: $(ECO_BUILD)/final.odb flow/lib/settings.tcl flow/lib/views.tcl $($(TOP)_FILES) FORCE
	$(call write_stamp,BLOCK=$(TOP) BUILD=$(ECO_BUILD) $(PNR) flow/lib/views.tcl final)

$(ECO_BUILD)/views/$(TOP).lef: $(ECO_BUILD)/stamps/views
	@mkdir -p $(ECO_BUILD)/logs
	@for corner in $(CORNERS); do \
	  echo "views at the $$corner corner > $(ECO_BUILD)/logs/views_$$corner.log"; \
	  CORNER=$$corner VIEW_STAGE=final BLOCK=$(TOP) BUILD=$(ECO_BUILD) $(PNR) flow/lib/views.tcl \
	    > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

$(ECO_BUILD)/final_%.spef: $(ECO_BUILD)/views/$(TOP).lef ;

eco-views: $(ECO_BUILD)/views/$(TOP).lef
.PHONY: eco-views

# flat timing, lane budget, scan, reset and DC current on the ECO's top
# the lane is release 1.0's; its budget check reads the lane's layout through
# links, so that its reports stay apart from the release's
ECO_LANE_BUDGET := $(ECO_BUILD)/lane_budget
ECO_SCAN := SCAN_DIR=$(ECO_BUILD)/scan SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v

eco-flat-timing: $(ECO_BUILD)/views/$(TOP).lef
	@mkdir -p $(ECO_LANE_BUDGET)/reports
	@ln -sf ../../$(LANE)/final.odb $(ECO_LANE_BUDGET)/final.odb
	@for corner in $(CORNERS); do ln -sf ../../$(LANE)/final_$$corner.spef $(ECO_LANE_BUDGET)/final_$$corner.spef; done
	$(MAKE) flat-timing lane-budget FLAT_BUILD=$(ECO_BUILD) LANE_BUDGET_BUILD=$(ECO_LANE_BUDGET)

eco-scan-checks: $(ECO_BUILD)/final.odb
	$(MAKE) scan-shift-top scan-capture-top reset-state-layout $(ECO_SCAN)

eco-power-sources-check: $(ECO_BUILD)/final.odb
	python3 scripts/power_sources.py --check $(ECO_BUILD)/final.def signoff/$(ECO).toml

eco-dc-current:
	$(MAKE) dc-current-top DC_CURRENT_TOP_DEF=$(ECO_BUILD)/final.def DC_CURRENT_TOP_IR=build/signoff/$(ECO)/ir \
	  DC_CURRENT_DIR=$(ECO_BUILD)/dc_current

.PHONY: eco-flat-timing eco-scan-checks eco-power-sources-check eco-dc-current

# hand-off views of the ECO's top, read back as the release's
$(HANDOFF)/$(ECO)/$(TOP).gds: $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/$(TOP).gds $(HANDOFF)/$(LANE)/$(LANE).gds \
  flow/lib/view_sdc.tcl $(wildcard constraints/$(TOP)/*.sdc) flow/lib/read_views.tcl
	@rm -rf $(HANDOFF)/$(ECO) $(ECO_BUILD)/logs/read_back
	@mkdir -p $(HANDOFF)/$(ECO)
	cp $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).v $(ECO_BUILD)/views/$(TOP)_supplies.v $(HANDOFF)/$(ECO)/
	cp $(foreach corner,$(CORNERS),$(ECO_BUILD)/views/$(TOP)_$(corner).lib) $(HANDOFF)/$(ECO)/
	$(foreach corner,$(CORNERS),cp $(ECO_BUILD)/final_$(corner).spef $(HANDOFF)/$(ECO)/$(TOP)_$(corner).spef;)
	$(foreach mode,$(VIEW_MODES),tclsh flow/lib/view_sdc.tcl constraints/$(TOP)/$(mode).sdc $(HANDOFF)/$(ECO)/$(TOP)_$(mode).sdc;)
	$(call read_back_level,$(TOP),$(HANDOFF)/$(ECO),$(ECO_BUILD)/logs/read_back)
	cp $(ECO_BUILD)/$(TOP).gds $(HANDOFF)/$(ECO)/$(TOP).gds
	cd $(HANDOFF)/$(ECO) && sha256sum $(TOP)* > SHA256SUMS

eco-handoff: $(HANDOFF)/$(ECO)/$(TOP).gds
.PHONY: eco-handoff

views: eco-handoff
