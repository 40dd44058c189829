# top placement picture
TOP_PICTURE_RUN = LAYOUT=build/$(TOP)/place.def PICTURE=build/$(TOP)/pictures/place.png RESOLUTION=2 \
  MACRO_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/$(LANE).lef" $(PICTURE) flow/lib/picture.tcl

build/$(TOP)/stamps/picture: build/$(TOP)/place.odb flow/lib/picture.tcl FORCE
	$(call write_stamp,$(TOP_PICTURE_RUN))

build/$(TOP)/pictures/place.png: build/$(TOP)/stamps/picture
	$(call run_step,$(TOP_PICTURE_RUN),build/$(TOP)/logs/picture.log)

top-picture: build/$(TOP)/pictures/place.png
.PHONY: top-picture
