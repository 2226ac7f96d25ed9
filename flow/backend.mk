# ============================================================================
# backend.mk
# Flow stages of rbc_chip from clock tree to sign-off
# ============================================================================

KLAYOUT := klayout
SIGNOFF_OUT ?= build/signoff/rbc_chip

.PHONY: cts repair grt drt finish gds signoff check-floorplan-final check-floorplan-final-cases slack

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cts: place
	@$(STAGE) cts $(FLOW_DIR)/cts.odb flow/cts.tcl flow/clock_taps.tcl $(KIT) $(SDC_FILES) \
	  $(FLOW_DIR)/place.odb -- $(OPENROAD) flow/cts.tcl

# Setup at the slow corner in each mode, then hold at both corners in each
# mode, one session each. Shift and mbist have setup paths of their own:
# rst_n through the test-mode reset bypass into the stage switches'
# enable flops in shift (run cts-02, -0.066 ns), and the BIST compare
# of a staging macro's wrapper in mbist (run fp-col-01, -0.288 ns).
REPAIRS := func:setup shift:setup mbist:setup func:hold shift:hold mbist:hold

repair: cts
	@$(STAGE) repair $(FLOW_DIR)/repair.odb flow/repair.tcl $(KIT) $(SDC_FILES) $(FLOW_DIR)/cts.odb -- \
	  sh -c 'input=cts; \
	    for step in $(REPAIRS); do \
	      output=repair_$${step%%:*}_$${step##*:}; \
	      REPAIR_MODE=$${step%%:*} REPAIR_CHECK=$${step##*:} REPAIR_IN=$$input REPAIR_OUT=$$output \
	        $(OPENROAD) flow/repair.tcl || exit 1; \
	      input=$$output; \
	    done; \
	    cp $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/repair.odb'

grt: repair
	@$(STAGE) grt $(FLOW_DIR)/grt.odb flow/grt.tcl flow/diodes.tcl flow/settings.tcl $(KIT) $(SDC_FILES) \
	  $(FLOW_DIR)/repair.odb -- $(OPENROAD) flow/grt.tcl

# Detailed routing takes most of the run, so it has a thread count of its own.
DRT_THREADS ?= $(THREADS)

drt: grt
	@$(STAGE) drt $(FLOW_DIR)/drt.odb flow/drt.tcl flow/settings.tcl $(KIT) $(FLOW_DIR)/grt.odb -- \
	  env THREADS=$(DRT_THREADS) openroad -no_init -exit -threads $(DRT_THREADS) flow/drt.tcl

# Forwarded-clock delay and port hold on the routed chip. The fast and slow
# steps record the extracted port slack, one corner to a session, and the
# edit step makes the changes and routes them.
.PHONY: eco

eco: drt
	@$(STAGE) eco $(FLOW_DIR)/eco.odb flow/eco.tcl flow/settings.tcl $(KIT) $(SDC_FILES) $(FLOW_DIR)/drt.odb -- \
	  sh -c 'for step in fast slow edit; do ECO_STEP=$$step $(OPENROAD) flow/eco.tcl || exit 1; done'

# Repair on the routed chip, one mode at a time, each on the parasitics
# extracted from the database before it. Placement parasitics understated
# the routed nets (run eco-02: -2.56 ns of setup behind a gate driving
# 0.25 pF, hold misses at the SRAM inputs).
POST_MODES := func mbist shift

.PHONY: postroute

postroute: eco
	@$(STAGE) postroute $(FLOW_DIR)/postroute.odb flow/postroute.tcl flow/settings.tcl $(KIT) $(SDC_FILES) \
	  $(FLOW_DIR)/eco.odb -- \
	  sh -c 'input=eco; \
	    for mode in $(POST_MODES); do \
	      POST_STEP=extract POST_IN=$$input $(OPENROAD) flow/postroute.tcl || exit 1; \
	      POST_STEP=repair POST_IN=$$input POST_MODE=$$mode POST_MODES="$(POST_MODES)" \
	        $(OPENROAD) flow/postroute.tcl || exit 1; \
	      input=postroute_$$mode; \
	    done; \
	    cp $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/postroute.odb'

# Launch taps, forwarded clocks and clock pin slew on the routed chip, three
# rounds, each measured on the sign-off extraction at the three corners, one
# corner to a session. In the layout run after route-02 the first round left
# the host 0.56 ns early and m0 and m2 0.65 ns late, since its distance fit
# rests on taps that all hung on one net. The last measurement stays as the stage's record. The
# timing ECO follows, because a moved tap shifts the io paths' hold (a trial
# on the signoff-04 database left +0.008 ns at a staging SRAM input).
PORT_ROUNDS := 1 2 3

.PHONY: port-eco

port-eco: postroute
	@$(STAGE) port_eco $(FLOW_DIR)/port_eco.odb flow/port_eco.tcl flow/clock_taps.tcl flow/settings.tcl $(KIT) \
	  $(SDC_FILES) $(FLOW_DIR)/postroute.odb -- \
	  sh -c 'input=postroute; \
	    for round in $(PORT_ROUNDS) last; do \
	      ECO_STEP=extract ECO_IN=$$input $(OPENROAD) flow/port_eco.tcl || exit 1; \
	      for corner in slow typical fast; do \
	        ECO_STEP=measure ECO_IN=$$input CORNER=$$corner $(OPENROAD) flow/port_eco.tcl || exit 1; \
	      done; \
	      test $$round = last && break; \
	      ECO_STEP=edit ECO_IN=$$input ECO_OUT=port_eco_$$round $(OPENROAD) flow/port_eco.tcl || exit 1; \
	      input=port_eco_$$round; \
	    done; \
	    cp $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/port_eco.odb'

# Timing ECO rounds on the routed chip, every mode in each round, each on
# the sign-off extraction of the database before it.
ECO_ROUNDS := 1 2

.PHONY: timing-eco

timing-eco: port-eco
	@$(STAGE) timing_eco $(FLOW_DIR)/timing_eco.odb flow/timing_eco.tcl flow/settings.tcl $(KIT) $(SDC_FILES) \
	  $(FLOW_DIR)/port_eco.odb -- \
	  sh -c 'input=port_eco; \
	    for round in $(ECO_ROUNDS); do \
	      for mode in $(POST_MODES); do \
	        output=timing_eco_$${round}_$$mode; \
	        ECO_STEP=extract ECO_IN=$$input $(OPENROAD) flow/timing_eco.tcl || exit 1; \
	        ECO_STEP=repair ECO_IN=$$input ECO_OUT=$$output ECO_MODE=$$mode \
	          $(OPENROAD) flow/timing_eco.tcl || exit 1; \
	        input=$$output; \
	      done; \
	    done; \
	    cp $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/timing_eco.odb'

# Drive sizes, launch inverters, slew buffers and output hold cells on the
# routed chip, on the sign-off extraction of the timing ECO's database: core
# sizes chosen in a slow session for each of FINAL_SIZE_MODES, kept where
# fast hold allows in the fast session that also sizes port outputs and
# measures their setup. A second pass on the extraction of that result
# sizes again and adds output hold cells, with no slew buffer or move.
FINAL_SIZE_MODES := func shift

.PHONY: final-eco

final-eco: timing-eco
	@$(STAGE) final_eco $(FLOW_DIR)/final_eco.odb flow/final_eco.tcl flow/diodes.tcl flow/settings.tcl $(KIT) $(SDC_FILES) \
	  $(FLOW_DIR)/timing_eco.odb -- \
	  sh -c 'input=timing_eco; \
	    for pass in first second; do \
	      output=final_eco_$$pass; \
	      test $$pass = second && output=final_eco; \
	      ECO_STEP=extract ECO_IN=$$input FINAL_PASS=$$pass $(OPENROAD) flow/final_eco.tcl || exit 1; \
	      for mode in $(FINAL_SIZE_MODES); do \
	        ECO_STEP=size ECO_IN=$$input ECO_MODE=$$mode FINAL_PASS=$$pass $(OPENROAD) flow/final_eco.tcl || exit 1; \
	      done; \
	      ECO_STEP=measure ECO_IN=$$input FINAL_PASS=$$pass $(OPENROAD) flow/final_eco.tcl || exit 1; \
	      ECO_STEP=edit ECO_IN=$$input ECO_OUT=$$output FINAL_PASS=$$pass $(OPENROAD) flow/final_eco.tcl || exit 1; \
	      input=$$output; \
	    done'

# A launch register's own clock buffer from the port ECO goes again, since
# its delay puts the register outside the port group's skew window.
.PHONY: skew-eco

skew-eco: final-eco
	@$(STAGE) skew_eco $(FLOW_DIR)/skew_eco.odb flow/skew_eco.tcl flow/settings.tcl $(KIT) $(FLOW_DIR)/final_eco.odb -- \
	  $(OPENROAD) flow/skew_eco.tcl

# Slew at SRAM inputs on the extraction of the skew ECO's database: readings
# at the slow and fast corners in func and mbist, one to a session, then the
# edit.
.PHONY: slew-eco

slew-eco: skew-eco
	@$(STAGE) slew_eco $(FLOW_DIR)/slew_eco.odb flow/slew_eco.tcl flow/settings.tcl $(KIT) $(SDC_FILES) \
	  $(FLOW_DIR)/skew_eco.odb -- \
	  sh -c 'ECO_STEP=extract $(OPENROAD) flow/slew_eco.tcl || exit 1; \
	    for corner in slow fast; do \
	      for mode in func mbist; do \
	        ECO_STEP=measure CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) flow/slew_eco.tcl || exit 1; \
	      done; \
	    done; \
	    ECO_STEP=edit $(OPENROAD) flow/slew_eco.tcl'

finish: slew-eco
	@$(STAGE) finish $(FLOW_DIR)/final.odb flow/finish.tcl flow/settings.tcl $(KIT) $(SDC_FILES) $(FLOW_DIR)/slew_eco.odb -- \
	  $(OPENROAD) flow/finish.tcl

# The kit's seal ring script runs as it is. It wants the kit's name in PDK
# and its KLayout folder, and draws its height argument along x and its
# width along y. The fill stage of flow/fill.mk turns merged.gds into
# final.gds.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
GDS_ENV     := env FLOW_DIR=$(FLOW_DIR) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

gds: finish
	@$(STAGE) gds $(FLOW_DIR)/merged.gds flow/gds.py $(FLOW_DIR)/final.def -- sh -c '\
	  die=$$(awk "/^UNITS/ {unit = \$$4} /^DIEAREA/ {print \$$7 / unit, \$$8 / unit}" $(FLOW_DIR)/final.def); \
	  set -- $$die; \
	  $(GDS_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$$2 -rd height=$$1 -rd output=$(FLOW_DIR)/sealring.gds && \
	  $(GDS_ENV) $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py'

include flow/fill.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off command, then the project's own checks of what it does not
# measure. Every one runs, and the target fails if any failed. SIGNOFF_ARGS
# passes options such as --record.
OWN_CHECKS   := check-floorplan-final check-floorplan-final-cases check-scan-shift check-four-state \
                check-map-decision check-mbist-faults check-power-sources check-switch \
                check-antenna-strict
SIGNOFF_ARGS ?=

signoff: fill views
	@status=0; \
	signoff run signoff/rbc_chip.toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check FOURSTATE_DB=$(FLOW_DIR)/final.odb || { status=1; echo "=== $$check FAILED"; }; \
	done; \
	exit $$status

# Floorplan, utilization and scan targets on the finished database
check-floorplan-final: finish
	CHECK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Each case spoils a copy of the finished database (routed wires, clock
# tree), and the check that it names must then fail.
ROUTED_CASES := $(wildcard tests/cases/routed_*.tcl)

check-floorplan-final-cases: finish
	@test -n "$(ROUTED_CASES)" || { echo "no routed cases"; exit 1; }; \
	for case in $(ROUTED_CASES); do \
	  scripts/check_case.sh $$case || exit 1; \
	done

# ----------------------------------------------------------------------------
# Slack by mode and corner
# ----------------------------------------------------------------------------

# make slack STAGE_NAME=repair writes FLOW_DIR/slack_STAGE_MODE_CORNER.txt
REPORT_CORNERS := slow typical fast

# make pad-load STAGE_NAME=final writes FLOW_DIR/pad_load_STAGE_func_CORNER.txt:
# each output and bidirectional pad pin's load split into the board load, the
# cell pins (the pad's own pin among them) and the wire (record pad-cap-01).
.PHONY: pad-load
pad-load:
	@for corner in $(REPORT_CORNERS); do \
	  MODE=func CORNER=$$corner STAGE=$(STAGE_NAME) $(OPENROAD) flow/pad_load.tcl \
	    > $(FLOW_DIR)/logs/pad_load_$(STAGE_NAME)_func_$$corner.log 2>&1 || exit 1; \
	  cat $(FLOW_DIR)/pad_load_$(STAGE_NAME)_func_$$corner.txt; \
	done

slack:
	@for mode in $(MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    MODE=$$mode CORNER=$$corner STAGE=$(STAGE_NAME) $(OPENROAD) flow/report.tcl \
	      > $(FLOW_DIR)/logs/slack_$(STAGE_NAME)_$${mode}_$$corner.log 2>&1 || exit 1; \
	    cat $(FLOW_DIR)/slack_$(STAGE_NAME)_$${mode}_$$corner.txt $(FLOW_DIR)/slew_$(STAGE_NAME)_$${mode}_$$corner.txt; \
	  done; \
	done

# make clock-report STAGE_NAME=cts writes FLOW_DIR/clock_report_STAGE.txt
# (tree cells, insertion, skew) and clock_power_STAGE.txt (typical, func).
.PHONY: clock-report
clock-report:
	@STAGE=$(STAGE_NAME) $(OPENROAD) flow/clock_report.tcl \
	  > $(FLOW_DIR)/logs/clock_report_$(STAGE_NAME).log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/clock_report_$(STAGE_NAME).log; exit 1; }
	@cat $(FLOW_DIR)/clock_report_$(STAGE_NAME).txt $(FLOW_DIR)/clock_power_$(STAGE_NAME).txt
