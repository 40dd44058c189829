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
# it times the final netlists and parasitics at hand, and builds nothing, so
# that each level keeps the thread count it was laid out with
FLAT_CORNERS := slow fast
FLAT_PARTS := $(foreach lane,0 1 2 3,u_lane_$(lane) build/$(LANE))
FLAT_INPUTS := build/$(TOP)/final.v build/$(TOP)/final.spef build/$(LANE)/final.v \
  $(foreach corner,$(FLAT_CORNERS),build/$(LANE)/final_$(corner).spef)

flat-timing: $(FLAT_INPUTS) flow/lib/flat_timing.tcl
	@mkdir -p build/$(TOP)/logs
	@for corner in $(FLAT_CORNERS); do \
	  echo "flat timing at the $$corner corner > build/$(TOP)/logs/flat_$$corner.log"; \
	  CORNER=$$corner PARTS="$(FLAT_PARTS)" BLOCK=$(TOP) BUILD=build/$(TOP) $(PNR) flow/lib/flat_timing.tcl \
	    > build/$(TOP)/logs/flat_$$corner.log 2>&1 || { tail -n 30 build/$(TOP)/logs/flat_$$corner.log; exit 1; }; \
	done
.PHONY: flat-timing
