# ulrx repair rounds on the routed block, each with a route of what it changed

ECO_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

.PHONY: eco

eco: $(FLOW)/eco/ulrx.odb

$(FLOW)/eco/inputs.hash: $(FLOW)/drt/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/drt/ulrx.odb $(BACKEND_TCL) flow/eco.tcl flow/balance.tcl $(FAST_LIB) \
	  $(ECO_RULES).max.calibre $(ECO_RULES).min.calibre,)

# One round: extract the block with the slow and the fast corner's rules side by side; at the slow corner repair
# slew and load (clock nets over the slew limit get their loads split over buffers), and where asked buffer the SRAM
# pins that break the antenna rule (ECO_ANTENNA) and the slow clock pins (ECO_CLOCK); where asked repair hold in each
# mode at the fast corner (ECO_HOLD); then route the changed nets, and with ECO_ROUTE_ALL every data net, around the
# wires that stay, and mend the antenna rule with diodes in up to two rounds. Arguments: round, input database,
# ECO_ANTENNA, ECO_CLOCK, ECO_HOLD, ECO_ROUTE_ALL, output database.
define eco_round
  echo "== $(1): extract max and min"; \
  for rules in max min; do \
    ECO_STEP=extract ECO_RULES=$(ECO_RULES).$$rules.calibre ECO_RULES_CORNER=$$rules \
      SPEF_OUT=$(FLOW)/eco/$(1)_$$rules.spef INPUT_DB=$(2) $(OPENROAD_RUN) flow/eco.tcl \
      > $(FLOW)/eco/$(1)_extract_$$rules.log 2>&1 & \
  done; \
  for mode in $(MODES); do \
    ECO_STEP=clock_nets ECO_MODE=$$mode CLOCK_NETS_OUT=$(FLOW)/eco/$(1)_clock_nets_$$mode.txt INPUT_DB=$(2) \
      $(OPENROAD_RUN) flow/eco.tcl > $(FLOW)/eco/$(1)_clock_nets_$$mode.log 2>&1 & \
  done; \
  for job in max min $(MODES); do \
    wait -n || { cat $(FLOW)/eco/$(1)_extract_*.log $(FLOW)/eco/$(1)_clock_nets_*.log; exit 1; }; \
  done; \
  grep -h '^ECO:' $(FLOW)/eco/$(1)_clock_nets_*.log; \
  echo "== $(1): electrical"; \
  ECO_STEP=electrical ECO_MODE=high_rate ECO_ANTENNA=$(3) ECO_CLOCK=$(4) SPEF_IN=$(FLOW)/eco/$(1)_max.spef \
    CELLS_OUT=$(FLOW)/eco/$(1)_cells.txt INPUT_DB=$(2) \
    $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
  if [ $(5) = 1 ]; then \
    for mode in $(MODES); do \
      echo "== $(1): hold $$mode, fast"; \
      ECO_STEP=hold ECO_MODE=$$mode ECO_CORNER=fast SLOW_LIB=$(FAST_LIB) SPEF_IN=$(FLOW)/eco/$(1)_min.spef \
        INPUT_DB=$(FLOW)/eco/repaired.odb $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
    done; \
  fi; \
  echo "== $(1): route"; \
  ECO_STEP=route ECO_TAG=$(1) CELLS_IN=$(FLOW)/eco/$(1)_cells.txt ECO_ROUTE_ALL=$(6) \
    CLOCK_NETS_IN="$(MODES:%=$(FLOW)/eco/$(1)_clock_nets_%.txt)" INPUT_DB=$(FLOW)/eco/repaired.odb \
    DB_OUT=$(FLOW)/eco/routed.odb $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
  for round in 1 2; do \
    echo "== $(1): antenna round $$round"; \
    ECO_STEP=antenna ECO_TAG=$(1)_antenna_$$round INPUT_DB=$(FLOW)/eco/routed.odb DB_OUT=$(FLOW)/eco/antenna.odb \
      $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
    mv $(FLOW)/eco/antenna.odb $(FLOW)/eco/routed.odb; \
  done; \
  mv $(FLOW)/eco/routed.odb $(7); \
  rm -f $(FLOW)/eco/repaired.odb $(FLOW)/eco/$(1)_*.spef
endef

# One round on the first route: electrical, SRAM antenna pins, slow clock pins and hold on its extracted wires, then
# every data net routed again around the clock routes. The hold sessions come after the clock buffers, on the first
# route's wires; the clock buffers' own nets have no extracted wires yet, which the hold margin covers.
ECO_RUN = ( export STAGE_DIR=$(FLOW)/eco; \
  $(call eco_round,round1,$(FLOW)/drt/ulrx.odb,1,1,1,1,$(FLOW)/eco/ulrx.odb) )

$(FLOW)/eco/ulrx.odb: $(FLOW)/eco/inputs.hash
	$(call run_stage,eco,$(ECO_RUN))
	@grep -h '^ECO:' $(FLOW)/eco/eco.log
