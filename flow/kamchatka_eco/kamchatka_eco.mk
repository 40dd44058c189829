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

# the sources' stamp stands for the content of every patched file
build/synth/$(ECO)/inputs.stamp: $(ECO_BUILD)/stamps/sources $(ECO_SOURCES)/rtl/kamchatka.sv tools/synth.tcl \
  constraints/$(TOP)/func.sdc $(LANE_SLOW_VIEW) FORCE
	$(call write_stamp,$(ECO_SYNTH))

build/synth/$(ECO)/$(TOP).v: build/synth/$(ECO)/inputs.stamp
	$(call run_step,$(ECO_SYNTH),build/synth/$(ECO)/synth.log)

eco-synth: build/synth/$(ECO)/$(TOP).v
.PHONY: eco-synth
