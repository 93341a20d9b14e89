# ulrx back end: clock tree, routing and the final views

FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FAST_LIB

BACKEND_TCL := $(FLOW_TCL) $(SDC_FILES) $(SDC_SHARED)
KLAYOUT ?= klayout
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

.PHONY: cts hold grt drt ant fix clock-eco eco clock-pins finish clock-report clock-report-final

cts: $(FLOW)/cts/ulrx.odb
hold: $(FLOW)/hold/ulrx.odb
grt: $(FLOW)/grt/ulrx.odb
drt: $(FLOW)/drt/ulrx.odb
ant: $(FLOW)/ant/ulrx.odb
fix: $(FLOW)/fix/ulrx.odb
clock-eco: $(FLOW)/clock_eco/ulrx.odb
eco: $(FLOW)/eco/ulrx.odb
clock-pins: $(FLOW)/clock_pins/ulrx.odb
finish: $(FLOW)/final/ulrx.gds
clock-report: $(FLOW)/hold/clock_report/clock_report.ok
clock-report-final: $(FLOW)/final/clock_report/clock_report.ok

# Clock tree on the stitched design
$(FLOW)/cts/inputs.hash: $(FLOW)/stitch/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/stitch/ulrx.odb $(BACKEND_TCL) flow/cts.tcl flow/balance.tcl,)

$(FLOW)/cts/ulrx.odb: $(FLOW)/cts/inputs.hash
	$(call run_stage,cts,STAGE_DIR=$(FLOW)/cts INPUT_DB=$(FLOW)/stitch/ulrx.odb $(OPENROAD_RUN) flow/cts.tcl)

# Hold repair in scan_shift, whose single clock times the paths between trees
$(FLOW)/hold/inputs.hash: $(FLOW)/cts/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/cts/ulrx.odb $(BACKEND_TCL) flow/hold.tcl,)

$(FLOW)/hold/ulrx.odb: $(FLOW)/hold/inputs.hash
	$(call run_stage,hold,STAGE_DIR=$(FLOW)/hold INPUT_DB=$(FLOW)/cts/ulrx.odb $(OPENROAD_RUN) flow/hold.tcl)

# Clock figures against the specification's limits, after the tree and on the routed block
# (clock_report.txt stays when a limit is missed; the stamp marks a run that met them all)
$(FLOW)/%/clock_report/clock_report.ok: $(FLOW)/%/ulrx.odb flow/clock_report.tcl flow/clock_arrival.tcl scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $< --out $(FLOW)/$*/clock_report
	@touch $@

# Global route and antenna repair
$(FLOW)/grt/inputs.hash: $(FLOW)/hold/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/hold/ulrx.odb $(BACKEND_TCL) flow/route.tcl flow/routed.tcl flow/sram_pins.tcl,)

$(FLOW)/grt/ulrx.odb: $(FLOW)/grt/inputs.hash
	$(call run_stage,grt,ROUTE_STEP=global STAGE_DIR=$(FLOW)/grt INPUT_DB=$(FLOW)/hold/ulrx.odb $(OPENROAD_RUN) flow/route.tcl)

# Fill and detailed route
$(FLOW)/drt/inputs.hash: $(FLOW)/grt/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/grt/ulrx.odb $(BACKEND_TCL) flow/route.tcl flow/routed.tcl flow/sram_pins.tcl,)

$(FLOW)/drt/ulrx.odb: $(FLOW)/drt/inputs.hash
	$(call run_stage,drt,ROUTE_STEP=detailed STAGE_DIR=$(FLOW)/drt INPUT_DB=$(FLOW)/grt/ulrx.odb $(OPENROAD_RUN) flow/route.tcl)

# Antenna round on the routed wires: diodes for the nets still over the rule, and a second route of the whole block
# The antenna round reads the first route's wires with the kit's maximum rules, as the slow corner's sign-off does
ANT_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(FLOW)/ant/inputs.hash: $(FLOW)/drt/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/drt/ulrx.odb $(BACKEND_TCL) flow/antenna.tcl flow/diodes.tcl flow/routed.tcl $(ANT_RULES),)

$(FLOW)/ant/ulrx.odb: $(FLOW)/ant/inputs.hash
	$(call run_stage,ant,STAGE_DIR=$(FLOW)/ant INPUT_DB=$(FLOW)/drt/ulrx.odb ANT_RULES=$(ANT_RULES) $(OPENROAD_RUN) flow/antenna.tcl)

# Final repair round on the antenna round's route (flow/fix.tcl): the route's wires extracted at the three sign-off
# corners; hold in scan_shift at all three in one session, and in high_rate at ff and at tt in a session each; then
# hold and slew in high_rate at ss, a route of the changed nets around the wires that stay, and rounds of diodes
TYP_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FIX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
FIX_RUN = STAGE_DIR=$(FLOW)/fix TYP_LIB=$(TYP_LIB) FIX_RULES=$(FIX_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) FIX_STEP=$(1) \
  FIX_MODE=$(2) FIX_CORNERS="$(3)" INPUT_DB=$(4) DB_OUT=$(5) $(OPENROAD_RUN) flow/fix.tcl
$(FLOW)/fix/inputs.hash: $(FLOW)/ant/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/ant/ulrx.odb $(BACKEND_TCL) flow/fix.tcl flow/route_check.tcl flow/diodes.tcl flow/routed.tcl $(TYP_LIB) $(FAST_LIB) \
	  $(FIX_RULES:%=%.max.calibre) $(FIX_RULES:%=%.nom.calibre) $(FIX_RULES:%=%.min.calibre) $(KIT_TECH_LEF),)

$(FLOW)/fix/ulrx.odb: $(FLOW)/fix/inputs.hash
	$(call run_stage,fix,( \
	  $(call FIX_RUN,extract,,,$(FLOW)/ant/ulrx.odb,) && \
	  $(call FIX_RUN,split,high_rate,ss,$(FLOW)/ant/ulrx.odb,$(FLOW)/fix/split.odb) && \
	  $(call FIX_RUN,extract,,,$(FLOW)/fix/split.odb,) && \
	  $(call FIX_RUN,ports,high_rate,ss,$(FLOW)/fix/split.odb,$(FLOW)/fix/ports.odb) && \
	  $(call FIX_RUN,extract,,,$(FLOW)/fix/ports.odb,) && \
	  $(call FIX_RUN,hold,scan_shift,ss tt ff,$(FLOW)/fix/ports.odb,$(FLOW)/fix/hold_1.odb) && \
	  $(call FIX_RUN,hold,high_rate,ff,$(FLOW)/fix/hold_1.odb,$(FLOW)/fix/hold_2.odb) && \
	  $(call FIX_RUN,hold,high_rate,tt,$(FLOW)/fix/hold_2.odb,$(FLOW)/fix/hold_3.odb) && \
	  $(call FIX_RUN,route,high_rate,ss,$(FLOW)/fix/hold_3.odb,$(FLOW)/fix/ulrx.odb) && \
	  test -s $(FLOW)/fix/ulrx.odb && rm -f $(FLOW)/fix/split.odb $(FLOW)/fix/ports.odb $(FLOW)/fix/hold_*.odb $(FLOW)/fix/*.spef ))

# Clock ECO on the final repair round's route (flow/clock_eco.tcl): the balance points lined up on the extracted wires
# and the clock front end moved to the ports, with a route of what changed; then the final repair round's hold sessions
# and route (flow/fix.tcl) on the changed block
CLOCK_ECO_RUN = STAGE_DIR=$(FLOW)/clock_eco TYP_LIB=$(TYP_LIB) FIX_RULES=$(FIX_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) \
  FIX_STEP=$(1) FIX_MODE=$(2) FIX_CORNERS="$(3)" INPUT_DB=$(4) DB_OUT=$(5) $(OPENROAD_RUN) $(6)
$(FLOW)/clock_eco/inputs.hash: $(FLOW)/fix/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/fix/ulrx.odb $(BACKEND_TCL) flow/clock_eco.tcl flow/balance.tcl flow/fix.tcl flow/route_check.tcl \
	  flow/diodes.tcl flow/routed.tcl $(TYP_LIB) $(FAST_LIB) $(FIX_RULES:%=%.max.calibre) $(FIX_RULES:%=%.nom.calibre) \
	  $(FIX_RULES:%=%.min.calibre) $(KIT_TECH_LEF),)

$(FLOW)/clock_eco/ulrx.odb: $(FLOW)/clock_eco/inputs.hash
	$(call run_stage,clock_eco,( \
	  $(call CLOCK_ECO_RUN,extract,,,$(FLOW)/fix/ulrx.odb,,flow/fix.tcl) && \
	  $(call CLOCK_ECO_RUN,clock,scan_shift,ss,$(FLOW)/fix/ulrx.odb,$(FLOW)/clock_eco/clock.odb,flow/clock_eco.tcl) && \
	  $(call CLOCK_ECO_RUN,extract,,,$(FLOW)/clock_eco/clock.odb,,flow/fix.tcl) && \
	  $(call CLOCK_ECO_RUN,hold,scan_shift,ss tt ff,$(FLOW)/clock_eco/clock.odb,$(FLOW)/clock_eco/hold_1.odb,flow/fix.tcl) && \
	  $(call CLOCK_ECO_RUN,hold,high_rate,ff,$(FLOW)/clock_eco/hold_1.odb,$(FLOW)/clock_eco/hold_2.odb,flow/fix.tcl) && \
	  $(call CLOCK_ECO_RUN,hold,high_rate,tt,$(FLOW)/clock_eco/hold_2.odb,$(FLOW)/clock_eco/hold_3.odb,flow/fix.tcl) && \
	  $(call CLOCK_ECO_RUN,route,high_rate,ss,$(FLOW)/clock_eco/hold_3.odb,$(FLOW)/clock_eco/ulrx.odb,flow/fix.tcl) && \
	  test -s $(FLOW)/clock_eco/ulrx.odb && rm -f $(FLOW)/clock_eco/clock.odb $(FLOW)/clock_eco/hold_*.odb \
	    $(FLOW)/clock_eco/*.spef ))

# ECO on the clock ECO's route: its wires extracted again, pins near their slew or capacitance limit at ss,
# tt and ff mended by a stronger driver or a buffer at the driver
ECO_RUN = STAGE_DIR=$(FLOW)/eco TYP_LIB=$(TYP_LIB) FIX_RULES=$(FIX_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) FIX_STEP=$(1) \
  FIX_MODE=high_rate FIX_CORNERS="ss tt ff" INPUT_DB=$(FLOW)/clock_eco/ulrx.odb DB_OUT=$(FLOW)/eco/ulrx.odb $(OPENROAD_RUN) $(2)
$(FLOW)/eco/inputs.hash: $(FLOW)/clock_eco/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/clock_eco/ulrx.odb $(BACKEND_TCL) flow/eco.tcl flow/fix.tcl flow/route_check.tcl flow/diodes.tcl flow/routed.tcl \
	  $(TYP_LIB) $(FAST_LIB) $(FIX_RULES:%=%.max.calibre) $(FIX_RULES:%=%.nom.calibre) $(FIX_RULES:%=%.min.calibre) \
	  $(KIT_TECH_LEF),)

$(FLOW)/eco/ulrx.odb: $(FLOW)/eco/inputs.hash
	$(call run_stage,eco,( $(call ECO_RUN,extract,flow/fix.tcl) && $(call ECO_RUN,eco,flow/eco.tcl) && \
	  test -s $(FLOW)/eco/ulrx.odb && rm -f $(FLOW)/eco/*.spef ))

# Clock pins over the sign-off's 150 ps at tt on the ECO's route: their drivers sized up, a route of what changed
# (flow/clock_pins.tcl, a session with tt alone)
CLOCK_PINS_RUN = STAGE_DIR=$(FLOW)/clock_pins TYP_LIB=$(TYP_LIB) FIX_RULES=$(FIX_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) \
  FIX_STEP=$(1) FIX_MODE=high_rate FIX_CORNERS="$(2)" INPUT_DB=$(FLOW)/eco/ulrx.odb DB_OUT=$(FLOW)/clock_pins/ulrx.odb \
  $(OPENROAD_RUN) $(3)
$(FLOW)/clock_pins/inputs.hash: $(FLOW)/eco/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/eco/ulrx.odb $(BACKEND_TCL) flow/clock_pins.tcl flow/fix.tcl flow/route_check.tcl flow/diodes.tcl \
	  flow/routed.tcl $(TYP_LIB) $(FAST_LIB) $(FIX_RULES:%=%.max.calibre) $(FIX_RULES:%=%.nom.calibre) \
	  $(FIX_RULES:%=%.min.calibre) $(KIT_TECH_LEF),)

$(FLOW)/clock_pins/ulrx.odb: $(FLOW)/clock_pins/inputs.hash
	$(call run_stage,clock_pins,( $(call CLOCK_PINS_RUN,extract,,flow/fix.tcl) && \
	  $(call CLOCK_PINS_RUN,clock_pins,tt,flow/clock_pins.tcl) && \
	  test -s $(FLOW)/clock_pins/ulrx.odb && rm -f $(FLOW)/clock_pins/*.spef ))

# Final database, views and GDS
$(FLOW)/final/inputs.hash: $(FLOW)/clock_pins/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/clock_pins/ulrx.odb $(BACKEND_TCL) flow/finish.tcl $(SRAM_GDS) $(CELL_GDS),)

$(FLOW)/final/ulrx.odb: $(FLOW)/final/inputs.hash
	$(call run_stage,final,STAGE_DIR=$(FLOW)/final INPUT_DB=$(FLOW)/clock_pins/ulrx.odb $(OPENROAD_RUN) flow/finish.tcl)

# Stream the GDS with the kit's cells and the SRAM layouts merged in
$(FLOW)/final/ulrx.gds: $(FLOW)/final/ulrx.odb
	@echo "== gds"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(FLOW)/final/klayout.lyt --reference-dir $(FLOW)/final \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(SRAM_LEFS)) > $(FLOW)/final/gds.log 2>&1
	@$(KLAYOUT) -zz -rd design_name=ulrx -rd in_def=$(FLOW)/final/ulrx.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(FLOW)/final/ulrx.stream.gds \
	  -rd tech_file=$(FLOW)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW)/final/gds.log 2>&1 \
	  || { tail -20 $(FLOW)/final/gds.log; echo "gds: FAILED, see $(FLOW)/final/gds.log"; exit 1; }
	@mv $(FLOW)/final/ulrx.stream.gds $@
	@echo "gds: $@"

# Pictures of the final layout for the documents: routed layout, clock nets by level, cells by unit
.PHONY: pictures
pictures: $(FLOW)/final/ulrx.odb
	$(PYTHON) scripts/layout_picture.py $< doc/layout_routed.png
	$(PYTHON) scripts/tree_pictures.py $< --clock doc/clock_tree.png --units doc/placement_units.png
