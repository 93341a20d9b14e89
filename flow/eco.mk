# ulrx repair rounds on the routed block, each with a route of what it changed

ECO_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

.PHONY: eco eco1

eco1: $(FLOW)/eco1/ulrx.odb
eco: $(FLOW)/eco/ulrx.odb

# One round: extract the block with the slow and the fast corner's rules side by side; at the slow corner repair
# slew and load (clock nets over the slew limit get their loads split over buffers), and where asked buffer the SRAM
# pins that break the antenna rule (ECO_ANTENNA) and the slow clock pins (ECO_CLOCK); where asked repair hold in each
# mode at the fast corner (ECO_HOLD); then route the changed nets around the wires that stay, or every data net, or
# every net (ECO_ROUTE changed, data or every), and mend the antenna rule with diodes in as many rounds as asked (a
# round whose route leaves violations is dropped, and the rounds end there).
# Arguments: stage folder, input database, ECO_ANTENNA, ECO_CLOCK, ECO_HOLD, ECO_ROUTE, antenna rounds, output
# database, violations that the route may leave to the next round.
define eco_round
  echo "== $(1): extract max and min"; \
  for rules in max min; do \
    ECO_STEP=extract ECO_RULES=$(ECO_RULES).$$rules.calibre ECO_RULES_CORNER=$$rules \
      SPEF_OUT=$(1)/$$rules.spef INPUT_DB=$(2) $(OPENROAD_RUN) flow/eco.tcl \
      > $(1)/extract_$$rules.log 2>&1 & \
  done; \
  for mode in $(MODES); do \
    ECO_STEP=clock_nets ECO_MODE=$$mode CLOCK_NETS_OUT=$(1)/clock_nets_$$mode.txt INPUT_DB=$(2) \
      $(OPENROAD_RUN) flow/eco.tcl > $(1)/clock_nets_$$mode.log 2>&1 & \
  done; \
  for job in max min $(MODES); do \
    wait -n || { cat $(1)/extract_*.log $(1)/clock_nets_*.log; exit 1; }; \
  done; \
  grep -h '^ECO:' $(1)/clock_nets_*.log; \
  echo "== $(1): electrical"; \
  ECO_STEP=electrical ECO_MODE=high_rate ECO_ANTENNA=$(3) ECO_CLOCK=$(4) SPEF_IN=$(1)/max.spef \
    CELLS_OUT=$(1)/cells.txt INPUT_DB=$(2) \
    $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
  if [ $(5) = 1 ]; then \
    for mode in $(MODES); do \
      echo "== $(1): hold $$mode, fast"; \
      ECO_STEP=hold ECO_MODE=$$mode ECO_CORNER=fast SLOW_LIB=$(FAST_LIB) SPEF_IN=$(1)/min.spef \
        INPUT_DB=$(1)/repaired.odb $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
    done; \
  fi; \
  echo "== $(1): route $(6)"; \
  ECO_STEP=route ECO_TAG=route CELLS_IN=$(1)/cells.txt ECO_ROUTE=$(6) ECO_ROUTE_LEFT=$(9) \
    CLOCK_NETS_IN="$(MODES:%=$(1)/clock_nets_%.txt)" INPUT_DB=$(1)/repaired.odb \
    DB_OUT=$(1)/routed.odb $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
  for round in $$(seq 1 $(7)); do \
    echo "== $(1): antenna round $$round"; \
    ECO_STEP=antenna ECO_TAG=antenna_$$round INPUT_DB=$(1)/routed.odb DB_OUT=$(1)/antenna.odb \
      $(OPENROAD_RUN) flow/eco.tcl > $(1)/antenna_$$round.log 2>&1; status=$$?; \
    grep -h '^ECO:' $(1)/antenna_$$round.log; \
    if [ $$status = 0 ]; then mv $(1)/antenna.odb $(1)/routed.odb; \
    elif grep -q 'FLW-0023' $(1)/antenna_$$round.log; then \
      echo "ECO: antenna round $$round dropped, its route left violations; the round before stands"; break; \
    else tail -40 $(1)/antenna_$$round.log; exit 1; fi; \
  done; \
  mv $(1)/routed.odb $(8); \
  rm -f $(1)/repaired.odb $(1)/*.spef
endef

ECO_INPUTS = $(BACKEND_TCL) flow/eco.tcl flow/sram_pins.tcl flow/routed.tcl flow/balance.tcl $(FAST_LIB) $(ECO_RULES).max.calibre \
  $(ECO_RULES).min.calibre

# Round 1 on the first route: electrical, SRAM antenna pins, slow clock pins and hold on its extracted wires, then
# every wire taken off and the whole block routed again on its global routes. Routing the data nets around the
# kept clock wires did not converge (r14). Up to 50 router violations may stay for round 2's route to mend (the
# first route of r14 left 12 after 25 iterations).
$(FLOW)/eco1/inputs.hash: $(FLOW)/drt/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/drt/ulrx.odb $(ECO_INPUTS),)

$(FLOW)/eco1/ulrx.odb: $(FLOW)/eco1/inputs.hash
	$(call run_stage,eco1,( export STAGE_DIR=$(FLOW)/eco1; \
	  $(call eco_round,$(FLOW)/eco1,$(FLOW)/drt/ulrx.odb,1,1,1,every,0,$(FLOW)/eco1/ulrx.odb,50) ))
	@grep -h '^ECO:' $(FLOW)/eco1/eco1.log

# Round 2 on round 1's route, whose new clock routes move hold (r12 trial: -0.129 ns at ff after a whole new route):
# the same repairs on its extracted wires (hold, and what is left of slew, load, SRAM antenna pins and slow clock
# pins), a route of the changed nets only, and two antenna rounds of diodes
$(FLOW)/eco/inputs.hash: $(FLOW)/eco1/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/eco1/ulrx.odb $(ECO_INPUTS),)

$(FLOW)/eco/ulrx.odb: $(FLOW)/eco/inputs.hash
	$(call run_stage,eco,( export STAGE_DIR=$(FLOW)/eco; \
	  $(call eco_round,$(FLOW)/eco,$(FLOW)/eco1/ulrx.odb,1,1,1,changed,2,$(FLOW)/eco/ulrx.odb,0) ))
	@grep -h '^ECO:' $(FLOW)/eco/eco.log
