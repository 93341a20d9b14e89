# ulrx repair round on the routed block

.PHONY: eco

eco: $(FLOW)/eco/ulrx.odb

$(FLOW)/eco/inputs.hash: $(FLOW)/drt/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/drt/ulrx.odb $(BACKEND_TCL) flow/extract.tcl flow/eco.tcl flow/balance.tcl,)

# Extract the routed block, balance the clock trees, repair each mode at both corners and then at each corner alone,
# and route again.
# Every session but the first reads the database of the one before.
ECO_RUN = ( export STAGE_DIR=$(FLOW)/eco SPEF_IN=$(FLOW)/eco/routed.spef; \
  INPUT_DB=$(FLOW)/drt/ulrx.odb SPEF_OUT=$(FLOW)/eco/routed.spef $(OPENROAD_RUN) flow/extract.tcl || exit 1; \
  echo "== balance"; \
  ECO_STEP=balance INPUT_DB=$(FLOW)/drt/ulrx.odb $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
  input=$(FLOW)/eco/repaired.odb; \
  for mode in $(MODES); do \
    for corners in "slow fast" slow fast; do \
      echo "== repair $$mode, $$corners"; \
      ECO_STEP=repair ECO_MODE=$$mode ECO_CORNERS="$$corners" INPUT_DB=$$input $(OPENROAD_RUN) flow/eco.tcl || exit 1; \
      input=$(FLOW)/eco/repaired.odb; \
    done; \
  done; \
  echo "== route"; \
  ECO_STEP=route INPUT_DB=$$input $(OPENROAD_RUN) flow/eco.tcl )

$(FLOW)/eco/ulrx.odb: $(FLOW)/eco/inputs.hash
	$(call run_stage,eco,$(ECO_RUN))
	@grep -h '^ECO:' $(FLOW)/eco/eco.log
