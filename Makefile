# ulrx build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 12
NUM_THREADS ?= 8
PRACH_HYPOTHESES ?= 1

FLOW ?= build/flow
MODES := high_rate low_rate scan_shift
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(SRAMS:%=$(FLOW)/views/%.lef)
SRAM_LIBS := $(SRAMS:%=$(FLOW)/views/%.lib)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_DIR ?= constraints
SDC_FILES := $(MODES:%=$(SDC_DIR)/%.sdc)
SDC_SHARED := $(filter-out $(SDC_FILES),$(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl))

# Finished stages are kept by content hash when the shared cache can be written
CACHE_DIR ?= $(if $(shell test -w /var/cache/ulrx-build && echo yes),/var/cache/ulrx-build/flow-cache)
CACHE_KEEP ?= 6

export PDK_ROOT FLOW_HOME PLATFORM_DIR SLOW_LIB NUM_THREADS PRACH_HYPOTHESES SDC_DIR FLOW
export SRAM_LEFS SRAM_LIBS RTL_FILES
export TMPDIR := /tmp

OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

FLOW_TCL := flow/config.tcl flow/setup.tcl


.PHONY: reset-xsim signoff signoff-run bench-hypotheses
.PHONY: all synth synth-repeat floorplan pdn scan global_place resize placed timing constraints early \
        check-floorplan flow-selftest ci ci-design clean FORCE

all: placed

synth: $(FLOW)/synth/ulrx.v $(FLOW)/synth/cells.rpt
floorplan: $(FLOW)/floorplan/ulrx.odb
pdn: $(FLOW)/pdn/ulrx.odb
scan: $(FLOW)/scan/ulrx.odb
global_place: $(FLOW)/global_place/ulrx.odb
resize: $(FLOW)/resize/ulrx.odb
placed: $(FLOW)/placed/ulrx.odb timing
timing: $(MODES:%=$(FLOW)/placed/timing_%.rpt)
constraints: $(MODES:%=$(FLOW)/constraints/%.rpt)

# Create the build folder in a fresh checkout
build:
	mkdir -p build

# Write a stage's input hash, and touch it only when the hash changes
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-32 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage in an emptied folder, or restore the folder from the cache under its input hash
define run_stage
	@echo "== $(1)"
	@key=$(1)-$$(cat $(FLOW)/$(1)/inputs.hash); \
	if [ -n "$(CACHE_DIR)" ] && [ -f "$(CACHE_DIR)/$$key.tar" ]; then \
	  echo "$(1): restored from $(CACHE_DIR)/$$key.tar"; \
	  tar -xf "$(CACHE_DIR)/$$key.tar" -C $(FLOW); \
	  touch $(FLOW)/$(1)/*; \
	else \
	  find $(FLOW)/$(1) -mindepth 1 -maxdepth 1 ! -name inputs.hash ! -name settings.tcl -exec rm -rf {} +; \
	  start=$$(date +%s); \
	  $(2) > $(FLOW)/$(1)/$(1).log 2>&1 || { tail -40 $(FLOW)/$(1)/$(1).log; echo "$(1): FAILED, see $(FLOW)/$(1)/$(1).log"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  if [ -n "$(CACHE_DIR)" ]; then \
	    mkdir -p "$(CACHE_DIR)"; \
	    tar -cf "$(CACHE_DIR)/$$key.tar.part" -C $(FLOW) $(1) && mv "$(CACHE_DIR)/$$key.tar.part" "$(CACHE_DIR)/$$key.tar"; \
	    ls -t "$(CACHE_DIR)"/$(1)-*.tar | tail -n +$$(( $(CACHE_KEEP) + 1 )) | xargs -r rm -f; \
	  fi; \
	fi
endef

# SRAM views for the flow: antenna gate area on every input pin, no 0.04 ns slew limit
$(FLOW)/views/%.lef: $(SRAM_DIR)/lef/%.lef | build
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib | build
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Synthesis: cells per unit, then the flat netlist
SYNTH_INPUTS := $(RTL_FILES) $(FLOW)/synth/settings.tcl flow/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) scripts/cell_report.py

# Only the design and synthesis settings count toward the netlist
$(FLOW)/synth/settings.tcl: FORCE | build
	@mkdir -p $(@D)
	@sed -n '/^# Design/,/^# Floorplan/p' flow/config.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/synth/inputs.hash: $(SRAM_LIBS) $(FLOW)/synth/settings.tcl FORCE | build
	$(call input_hash,$(SYNTH_INPUTS),PRACH_HYPOTHESES=$(PRACH_HYPOTHESES))

$(FLOW)/synth/ulrx.v: $(FLOW)/synth/inputs.hash
	$(call run_stage,synth,( \
	  mkdir -p $(FLOW)/synth/units && \
	  STAGE_DIR=$(FLOW)/synth/units SYNTH_PART=units $(YOSYS) -q -l $(FLOW)/synth/units/yosys.log -c flow/synth.tcl & \
	  { STAGE_DIR=$(FLOW)/synth SYNTH_PART=read $(YOSYS) -q -l $(FLOW)/synth/read.log -c flow/synth.tcl && \
	    STAGE_DIR=$(FLOW)/synth SYNTH_PART=flat $(YOSYS) -q -l $(FLOW)/synth/yosys.log -c flow/synth.tcl; }; \
	  flat=$$?; wait $$!; units=$$?; [ $$flat -eq 0 ] && [ $$units -eq 0 ] && \
	  $(PYTHON) scripts/cell_report.py $(FLOW)/synth/units/units_stat.txt $(FLOW)/synth/stat.txt > $(FLOW)/synth/cells.rpt ))

$(FLOW)/synth/cells.rpt: $(FLOW)/synth/ulrx.v

# Synthesize twice from empty folders and compare the two netlists
synth-repeat:
	MAKE="$(MAKE)" scripts/synth_repeat.sh $(FLOW)/repeat

# Floorplan: outline, macros, rows, taps and pins
FLOORPLAN_INPUTS := $(FLOW)/synth/ulrx.v $(FLOW_TCL) flow/floorplan.tcl $(SRAM_LEFS)

$(FLOW)/floorplan/inputs.hash: $(FLOW)/synth/ulrx.v $(SRAM_LEFS) FORCE
	$(call input_hash,$(FLOORPLAN_INPUTS),)

$(FLOW)/floorplan/ulrx.odb: $(FLOW)/floorplan/inputs.hash
	$(call run_stage,floorplan,STAGE_DIR=$(FLOW)/floorplan $(OPENROAD_RUN) flow/floorplan.tcl)

# Constraints: each mode in its own session on the floorplan
$(FLOW)/constraints/inputs.hash: $(FLOW)/floorplan/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/floorplan/ulrx.odb $(FLOW_TCL) flow/constraints.tcl $(SDC_FILES) $(SDC_SHARED),)

$(FLOW)/constraints/%.rpt: $(FLOW)/constraints/inputs.hash
	@echo "== constraints $*"
	@MODE=$* INPUT_DB=$(FLOW)/floorplan/ulrx.odb STAGE_DIR=$(FLOW)/constraints \
	  $(OPENROAD_RUN) flow/constraints.tcl > $(FLOW)/constraints/$*.log 2>&1 \
	  || { tail -30 $(FLOW)/constraints/$*.log; echo "constraints $*: FAILED"; exit 1; }
	@echo "constraints $*: clean"

# Power grid
$(FLOW)/pdn/inputs.hash: $(FLOW)/floorplan/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/floorplan/ulrx.odb $(FLOW_TCL) flow/pdn.tcl,)

$(FLOW)/pdn/ulrx.odb: $(FLOW)/pdn/inputs.hash
	$(call run_stage,pdn,STAGE_DIR=$(FLOW)/pdn INPUT_DB=$(FLOW)/floorplan/ulrx.odb $(OPENROAD_RUN) flow/pdn.tcl)

# Scan flops in place of plain ones
$(FLOW)/scan/inputs.hash: $(FLOW)/pdn/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/pdn/ulrx.odb $(FLOW_TCL) flow/scan.tcl,)

$(FLOW)/scan/ulrx.odb: $(FLOW)/scan/inputs.hash
	$(call run_stage,scan,STAGE_DIR=$(FLOW)/scan INPUT_DB=$(FLOW)/pdn/ulrx.odb $(OPENROAD_RUN) flow/scan.tcl)

# Placement: global, repair, detailed
PLACE_TCL := $(FLOW_TCL) flow/place.tcl $(SDC_FILES) $(SDC_SHARED)

$(FLOW)/global_place/inputs.hash: $(FLOW)/scan/ulrx.odb $(MODES:%=$(FLOW)/constraints/%.rpt) FORCE
	$(call input_hash,$(FLOW)/scan/ulrx.odb $(PLACE_TCL),)

$(FLOW)/global_place/ulrx.odb: $(FLOW)/global_place/inputs.hash
	$(call run_stage,global_place,PLACE_STEP=global STAGE_DIR=$(FLOW)/global_place INPUT_DB=$(FLOW)/scan/ulrx.odb \
	  $(OPENROAD_RUN) flow/place.tcl)

$(FLOW)/resize/inputs.hash: $(FLOW)/global_place/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/global_place/ulrx.odb $(PLACE_TCL),)

$(FLOW)/resize/ulrx.odb: $(FLOW)/resize/inputs.hash
	$(call run_stage,resize,PLACE_STEP=resize STAGE_DIR=$(FLOW)/resize INPUT_DB=$(FLOW)/global_place/ulrx.odb \
	  $(OPENROAD_RUN) flow/place.tcl)

$(FLOW)/placed/inputs.hash: $(FLOW)/resize/ulrx.odb FORCE
	$(call input_hash,$(FLOW)/resize/ulrx.odb $(PLACE_TCL),)

$(FLOW)/placed/ulrx.odb: $(FLOW)/placed/inputs.hash
	$(call run_stage,placed,PLACE_STEP=detailed STAGE_DIR=$(FLOW)/placed INPUT_DB=$(FLOW)/resize/ulrx.odb \
	  $(OPENROAD_RUN) flow/place.tcl)

# Timing at placement, one session for each mode
$(FLOW)/placed/timing_%.rpt: $(FLOW)/placed/ulrx.odb
	@echo "== timing $*"
	@MODE=$* INPUT_DB=$< STAGE_DIR=$(FLOW)/placed $(OPENROAD_RUN) flow/timing.tcl > $(FLOW)/placed/timing_$*.log 2>&1 \
	  || { tail -30 $(FLOW)/placed/timing_$*.log; echo "timing $*: FAILED"; exit 1; }
	@grep -E '^(mode|wns|tns)' $@ | tr '\n' ' '; echo

# Scan stitching, clock tree, routing and the final views
include $(wildcard flow/*.mk)

# Checks
early: $(FLOW)/placed/ulrx.odb
	$(SIGNOFF) run signoff/ulrx.toml -j $(SIGNOFF_JOBS) --early $(FLOW)/placed/ulrx.odb --out $(FLOW)/early

check-floorplan: $(FLOW)/placed/ulrx.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW)/placed/ulrx.odb --floorplan $(FLOW)/floorplan/ulrx.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW)/placed/ulrx.odb --floorplan $(FLOW)/floorplan/ulrx.odb \
	  --selftest --selftest-dir $(SELFTEST)/floorplan

# Four-state reset simulation of the synthesized netlist, and of a power-up without reset that must fail
reset-xsim: $(FLOW)/synth/ulrx.v
	$(PYTHON) scripts/reset_xsim.py --netlist $(FLOW)/synth/ulrx.v --out $(FLOW)/reset_xsim --selftest

# Plant each fault that the flow must stop on, in a copy under the build folder
SELFTEST := $(FLOW)/selftest

define expect_failure
	@echo "selftest: $(1)"
	@mkdir -p $(SELFTEST)/$(2)
	@if $(4) > $(SELFTEST)/$(2)/run.log 2>&1; then \
	  echo "selftest: $(1) was NOT caught"; exit 1; \
	fi; \
	if ! grep -q '$(3)' $(SELFTEST)/$(2)/run.log; then \
	  tail -5 $(SELFTEST)/$(2)/run.log; echo "selftest: $(1) stopped the flow without $(3)"; exit 1; \
	fi; \
	echo "selftest: $(1) caught ($$(grep -m1 -o '$(3).*' $(SELFTEST)/$(2)/run.log | cut -c1-100))"
endef

flow-selftest: $(FLOW)/floorplan/ulrx.odb $(FLOW)/placed/ulrx.odb
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/unmatched $(SELFTEST)/unconstrained $(SELFTEST)/macro $(SELFTEST)/grid \
	  $(SELFTEST)/supply $(SELFTEST)/chain_end
	@printf 'source %s\nset_false_path -to [get_ports no_such_port]\n' $(SDC_DIR)/high_rate.sdc \
	  > $(SELFTEST)/unmatched/high_rate.sdc
	$(call expect_failure,constraint that matches nothing,unmatched,FLW-0003,MODE=high_rate \
	  SDC_DIR=$(SELFTEST)/unmatched INPUT_DB=$(FLOW)/floorplan/ulrx.odb STAGE_DIR=$(SELFTEST)/unmatched \
	  $(OPENROAD_RUN) flow/constraints.tcl)
	@printf 'source %s\ndelete_clock [get_clocks apb_clk]\n' $(SDC_DIR)/high_rate.sdc \
	  > $(SELFTEST)/unconstrained/high_rate.sdc
	$(call expect_failure,unconstrained endpoint,unconstrained,FLW-0004,MODE=high_rate \
	  SDC_DIR=$(SELFTEST)/unconstrained INPUT_DB=$(FLOW)/floorplan/ulrx.odb STAGE_DIR=$(SELFTEST)/unconstrained \
	  $(OPENROAD_RUN) flow/constraints.tcl)
	@{ cat flow/config.tcl; echo 'set macro_channel -100.0'; } > $(SELFTEST)/macro/config.tcl
	$(call expect_failure,overlapping macros,macro,FLW-0014\|MPL-0041,FLOW_CONFIG=$(SELFTEST)/macro/config.tcl \
	  STAGE_DIR=$(SELFTEST)/macro $(OPENROAD_RUN) flow/floorplan.tcl)
	@{ cat flow/config.tcl; echo 'set macro_top_offset 0.8013'; } > $(SELFTEST)/grid/config.tcl
	$(call expect_failure,macro off the manufacturing grid,grid,FLW-0012,FLOW_CONFIG=$(SELFTEST)/grid/config.tcl \
	  STAGE_DIR=$(SELFTEST)/grid $(OPENROAD_RUN) flow/floorplan.tcl)
	@{ cat flow/config.tcl; echo 'set power_pins {VPWR VPB}'; } > $(SELFTEST)/supply/config.tcl
	$(call expect_failure,unconnected SRAM supply,supply,FLW-0005,FLOW_CONFIG=$(SELFTEST)/supply/config.tcl \
	  INPUT_DB=$(FLOW)/floorplan/ulrx.odb STAGE_DIR=$(SELFTEST)/supply $(OPENROAD_RUN) flow/pdn.tcl)
	@{ cat flow/config.tcl; echo 'set chain_end_flops [lreplace $$chain_end_flops 0 0 no_such_flop_reg]'; } \
	  > $(SELFTEST)/chain_end/config.tcl
	$(call expect_failure,chain end that is not a scan flop,chain_end,FLW-0035,FLOW_CONFIG=$(SELFTEST)/chain_end/config.tcl \
	  INPUT_DB=$(FLOW)/placed/ulrx.odb STAGE_DIR=$(SELFTEST)/chain_end $(OPENROAD_RUN) flow/stitch.tcl)
	@echo "flow-selftest: every planted fault stopped the flow"

# The preamble search at 2, 3 and 4 hypotheses per cycle, where its compares of lanes and of lane pairs exist.
# The sign-off bench builds the block at PRACH_HYPOTHESES 1, its value in rtl/ulrx.sv.
HYPOTHESES_RUNS := preamble_tie preamble_tie_pair

bench-hypotheses:
	@status=0; \
	for count in 2 3 4; do \
	  echo "bench-hypotheses: PRACH_HYPOTHESES $$count"; \
	  BENCH_BUILD=$(FLOW)/bench_h$$count BENCH_HYPOTHESES=$$count tb/run.sh $(HYPOTHESES_RUNS) || status=1; \
	done; \
	exit $$status

# Run every step, so that one failure does not hide the others, and fail at the end
CI_STEPS := design bench-hypotheses placed flow-selftest check-floorplan early

ci-design:
	$(SIGNOFF) run signoff/ulrx.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(FLOW)/ci_design

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  target=$$step; [ $$step = design ] && target=ci-design; \
	  case "$$step:$$failed" in \
	    check-floorplan:*placed*|early:*placed*) \
	      echo "ci: $$step not run, since placement failed"; failed="$$failed $$step"; continue;; \
	  esac; \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$step"; \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	total=$$(echo $(CI_STEPS) | wc -w); missed=$$(echo $$failed | wc -w); \
	echo "ci: $$((total - missed)) passed, $$missed failed"; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi

# Whole sign-off: the layout to GDS, the sign-off command in every mode, and the project's own checks
SIGNOFF_STEPS := signoff-run scan-check scan-sim reset-xsim clock-report-final check-floorplan views

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
signoff-run: $(FLOW)/final/ulrx.gds $(HANDOFF_REBUILT)
	$(SIGNOFF) run signoff/ulrx.toml -j $(SIGNOFF_JOBS) --out build/signoff/ulrx $(SIGNOFF_ARGS)

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: open:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf $(FLOW)

FORCE:
