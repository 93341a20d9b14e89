# ulrx hand-off views

.PHONY: views views-update

HANDOFF ?= $(FLOW)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIB_MODES := high_rate low_rate
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Reference pins of the written constraints are chosen at the typical corner
HANDOFF_SDC_CORNER := tt_025C_1v80

HANDOFF_LAYOUT := $(HANDOFF)/ulrx.lef $(HANDOFF)/ulrx.v $(HANDOFF)/ulrx_power.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/ulrx_%.spef)
HANDOFF_SDCS := $(MODES:%=$(HANDOFF)/sdc/%.sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_LIB_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/ulrx_$(mode)_%.lib))
HANDOFF_CLOCKS := $(foreach mode,$(MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/clocks/$(mode)_%.rpt))
HANDOFF_VIEWS := $(HANDOFF)/ulrx.gds $(HANDOFF_LAYOUT) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_CLOCKS)

# The views that the repository holds under views/ (sign-off's [[rebuilt]] compares them with the ones built here);
# the GDS, parasitics and netlists stay in the build folder
COMMITTED_VIEWS := views
HANDOFF_REBUILT := $(HANDOFF)/ulrx.lef $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_CLOCKS)

# Check that every view is there and not empty
views: $(HANDOFF_VIEWS)
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then \
	    printf 'views: %12d  %s\n' $$(stat -c %s $$view) $$view; \
	  else \
	    echo "views: MISSING or empty: $$view"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views: FAILED, $$missing of $(words $(HANDOFF_VIEWS)) views missing"; exit 1; fi; \
	echo "views: all $(words $(HANDOFF_VIEWS)) views written in $(HANDOFF)"

# Copy the built views over the committed ones, after a change to the layout or to the views' scripts
views-update: $(HANDOFF_REBUILT)
	@for view in $(HANDOFF_REBUILT); do \
	  target=$(COMMITTED_VIEWS)/$${view#$(HANDOFF)/}; mkdir -p $$(dirname $$target); \
	  if cmp -s $$view $$target; then echo "views-update: same      $$target"; \
	  else cp $$view $$target; echo "views-update: written   $$target"; fi; \
	done

$(HANDOFF)/ulrx.gds: $(FLOW)/final/ulrx.gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists, abstract and parasitics from the final database
$(HANDOFF_LAYOUT) &: $(FLOW)/final/ulrx.odb $(FLOW_TCL) flow/handoff_layout.tcl flow/generated.tcl
	@echo "== views: netlists, abstract, parasitics"
	@mkdir -p $(HANDOFF)/logs
	@HANDOFF_DIR=$(HANDOFF) CORNERS="$(HANDOFF_CORNERS)" INPUT_DB=$(FLOW)/final/ulrx.odb STAGE_DIR=$(HANDOFF)/logs \
	  $(OPENROAD_RUN) flow/handoff_layout.tcl > $(HANDOFF)/logs/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/layout.log; echo "views: layout session FAILED"; exit 1; }

# Constraints of each mode as read on the routed block, with the reference pins resolved
$(HANDOFF)/sdc/%.sdc: $(FLOW)/final/ulrx.odb $(HANDOFF)/spef/ulrx_$(HANDOFF_SDC_CORNER).spef $(FLOW_TCL) $(SDC_FILES) \
    $(SDC_SHARED) flow/handoff_sdc.tcl flow/generated.tcl
	@echo "== views: constraints $*"
	@mkdir -p $(@D) $(HANDOFF)/logs
	@MODE=$* INPUT_DB=$(FLOW)/final/ulrx.odb SPEF_IN=$(HANDOFF)/spef/ulrx_$(HANDOFF_SDC_CORNER).spef SDC_OUT=$@ \
	  SLOW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(HANDOFF_SDC_CORNER).lib STAGE_DIR=$(HANDOFF)/logs \
	  $(OPENROAD_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$*.log; echo "views: constraints $* FAILED"; exit 1; }

# Clock figures of one mode at one corner, and the timing model of a functional mode, each in a session of its own
define timing_session
$(HANDOFF)/clocks/$(1)_$(2).rpt: $(FLOW)/final/ulrx.odb $(HANDOFF)/spef/ulrx_$(2).spef $(HANDOFF)/sdc/$(1).sdc \
    $(FLOW_TCL) flow/handoff_timing.tcl flow/clock_arrival.tcl flow/generated.tcl
	@echo "== views: $(1) at $(2)"
	@mkdir -p $$(@D) $(HANDOFF)/lib $(HANDOFF)/logs
	@MODE=$(1) INPUT_DB=$(FLOW)/final/ulrx.odb SPEF_IN=$(HANDOFF)/spef/ulrx_$(2).spef SDC_DIR=$(HANDOFF)/sdc \
	  SLOW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib CLOCK_REPORT=$$@ STAGE_DIR=$(HANDOFF)/logs \
	  $(if $(filter $(1),$(HANDOFF_LIB_MODES)),LIB_OUT=$(HANDOFF)/lib/ulrx_$(1)_$(2).lib) \
	  $(OPENROAD_RUN) flow/handoff_timing.tcl > $(HANDOFF)/logs/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/timing_$(1)_$(2).log; echo "views: $(1) at $(2) FAILED"; exit 1; }
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))

$(HANDOFF_LIBS): $(HANDOFF)/lib/ulrx_%.lib: $(HANDOFF)/clocks/%.rpt ;
