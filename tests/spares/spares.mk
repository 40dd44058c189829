# spare cells
# each level's reach and kinds come from its settings, and the check stops if
# they are missing. The build folders can point at another layout
SPARE_REACH_CHECK := python3 scripts/spare_reach.py
SPARE_CELL_LEF = $(shell echo 'set layout_only 1; source flow/lib/settings.tcl; puts $$cell_lef' | tclsh)
spare_setting = $(shell echo 'set layout_only 1; source flow/lib/settings.tcl; source flow/$(1)/setup.tcl; puts $$$(2)' | tclsh 2>/dev/null)
SPARE_BUILD_$(LANE) ?= build/$(LANE)
SPARE_BUILD_$(TOP) ?= build/$(TOP)

define spare_level
spare-reach-$(1):
	@reach='$$(call spare_setting,$(1),spare_reach)'; kinds='$$(call spare_setting,$(1),spare_kinds)'; \
	if [ -z "$$$$reach" ] || [ -z "$$$$kinds" ]; then \
	  echo "$(1): flow/$(1)/setup.tcl gives no spare_reach or spare_kinds"; exit 1; fi; \
	mkdir -p $$(SPARE_BUILD_$(1))/reports; \
	$(SPARE_REACH_CHECK) --def $$(SPARE_BUILD_$(1))/final.def --lef $$(SPARE_CELL_LEF) --reach $$$$reach \
	  --kinds $$$$kinds --report $$(SPARE_BUILD_$(1))/reports/spare_reach.txt
.PHONY: spare-reach-$(1)
endef
$(foreach level,$(LANE) $(TOP),$(eval $(call spare_level,$(level))))

# the case removes the group nearest the lane's lower left corner, and every
# kind must then be out of reach of some logic cell
SPARE_CASE := spare_group_removed
SPARE_CASE_BUILD = $(SPARE_BUILD_$(LANE))/cases/$(SPARE_CASE)

check-$(SPARE_CASE):
	@rm -rf $(SPARE_CASE_BUILD)
	@mkdir -p $(SPARE_CASE_BUILD)
	@bash tests/cases/$(SPARE_CASE)/damage.sh $(SPARE_BUILD_$(LANE))/final.def $(SPARE_CASE_BUILD)/final.def \
	  2> $(SPARE_CASE_BUILD)/damage.log || \
	  { echo "$(SPARE_CASE): no group could be removed"; cat $(SPARE_CASE_BUILD)/damage.log; exit 1; }
	@reach='$(call spare_setting,$(LANE),spare_reach)'; kinds='$(call spare_setting,$(LANE),spare_kinds)'; \
	if [ -z "$$reach" ] || [ -z "$$kinds" ]; then \
	  echo "$(SPARE_CASE): flow/$(LANE)/setup.tcl gives no spare_reach or spare_kinds"; exit 1; fi; \
	if $(SPARE_REACH_CHECK) --def $(SPARE_CASE_BUILD)/final.def --lef $(SPARE_CELL_LEF) --reach $$reach \
	  --kinds $$kinds --report $(SPARE_CASE_BUILD)/spare_reach.txt > $(SPARE_CASE_BUILD)/spare_reach.log 2>&1; then \
	  echo "$(SPARE_CASE): the spare check passed a lane without a group"; exit 1; fi; \
	for kind in $$kinds; do \
	  grep -q "^kind $$kind: .* um from the nearest spare .*, over the reach of " $(SPARE_CASE_BUILD)/spare_reach.txt || \
	    { echo "$(SPARE_CASE): the spare check failed for another reason, $$kind is not out of reach"; \
	      sed -n '/^faults/,$$p' $(SPARE_CASE_BUILD)/spare_reach.txt | head -n 12; exit 1; }; \
	done
	@echo "$(SPARE_CASE): the spare check failed as it should"
	@sed 's/^/  /' $(SPARE_CASE_BUILD)/damage.log
	@grep -m 1 "^kind .*, over the reach" $(SPARE_CASE_BUILD)/spare_reach.txt | sed 's/^/  /'
	@rm -f $(SPARE_CASE_BUILD)/final.def

spare-checks: spare-reach-$(LANE) spare-reach-$(TOP) check-$(SPARE_CASE)

# base layers
# two streams of one level must agree on every layer below Metal1, since a
# fix in metal and vias makes no new base mask
BASE_LAYERS = klayout -b -r scripts/base_layers.py -rd threads=$(THREADS)
BASE_LAYER_DIR ?= build/base_layers

base-layer-compare:
	@if [ -z "$(FIRST)" ] || [ -z "$(SECOND)" ]; then echo "give FIRST= and SECOND=, two GDS of one level"; exit 1; fi
	@mkdir -p $(BASE_LAYER_DIR)
	$(BASE_LAYERS) -rd first=$(FIRST) -rd second=$(SECOND) -rd report=$(BASE_LAYER_DIR)/$(notdir $(basename $(SECOND))).txt

# the case moves one spare of the lane's stream by a site along its row, and
# the comparison with the stream must name a base layer
BASE_LAYER_CASE := base_layer_moved_spare
BASE_LAYER_CASE_BUILD = $(SPARE_BUILD_$(LANE))/cases/$(BASE_LAYER_CASE)

base-layer-case:
	@rm -rf $(BASE_LAYER_CASE_BUILD)
	@mkdir -p $(BASE_LAYER_CASE_BUILD)
	@bash tests/cases/$(BASE_LAYER_CASE)/damage.sh $(SPARE_BUILD_$(LANE))/final.def \
	  $(SPARE_BUILD_$(LANE))/$(LANE).gds $(BASE_LAYER_CASE_BUILD)/$(LANE).gds > $(BASE_LAYER_CASE_BUILD)/damage.log 2>&1 || \
	  { echo "$(BASE_LAYER_CASE): the spare could not be moved"; tail -n 5 $(BASE_LAYER_CASE_BUILD)/damage.log; exit 1; }
	@if $(BASE_LAYERS) -rd first=$(SPARE_BUILD_$(LANE))/$(LANE).gds -rd second=$(BASE_LAYER_CASE_BUILD)/$(LANE).gds \
	  -rd report=$(BASE_LAYER_CASE_BUILD)/base_layers.txt > $(BASE_LAYER_CASE_BUILD)/base_layers.log 2>&1; then \
	  echo "$(BASE_LAYER_CASE): the base-layer check passed a moved spare"; exit 1; fi
	@grep -q -E "^[A-Za-z0-9]+\..* [0-9]+/[0-9]+: [0-9]+ differing shapes" $(BASE_LAYER_CASE_BUILD)/base_layers.txt || \
	  { echo "$(BASE_LAYER_CASE): the base-layer check failed for another reason"; tail -n 5 $(BASE_LAYER_CASE_BUILD)/base_layers.log; exit 1; }
	@echo "$(BASE_LAYER_CASE): the base-layer check failed as it should"
	@sed 's/^/  /' $(BASE_LAYER_CASE_BUILD)/damage.log
	@grep -E " [0-9]+/[0-9]+: [0-9]+ differing shapes" $(BASE_LAYER_CASE_BUILD)/base_layers.txt | sed 's/^/  /'
	@rm -f $(BASE_LAYER_CASE_BUILD)/$(LANE).gds

.PHONY: check-$(SPARE_CASE) spare-checks base-layer-compare base-layer-case
