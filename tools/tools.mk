THREADS ?= 4

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_CELL_LIB := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# synthesis
SYNTH := gatesyn tools/synth.tcl threads $(THREADS) effort medium
SYNTH_VERSION := gatesyn --version

# place and route
PNR := laypnr -threads $(THREADS) -exit
PNR_VERSION := laypnr --version
PLACE_HOOK := tools/hooks/place.tcl
CTS_HOOK := tools/hooks/cts.tcl
ROUTE_HOOK := tools/hooks/route.tcl
FINAL_HOOK := tools/hooks/final.tcl
HOLD_HOOK := tools/hooks/hold.tcl

# simulation
SIM := poppy sim
SIM_VERSION := poppy --version
SIM_OPTIONS := --threads $(THREADS) --build-threads $(THREADS)
SIM_NETLIST := -nospecify
SIM_TOP := --top

# equivalence
EQUIV := tclsh tools/eqcheck.tcl threads $(THREADS) lib $(SLOW_CELL_LIB)
EQUIV_VERSION := eqcheck --version
EQUIV_INPUTS := tools/eqcheck.tcl
