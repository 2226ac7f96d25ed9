# ============================================================================
# checks.mk
# Netlist checks of Pennant-RBC
# ============================================================================

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
SCAN_WORK     ?= build/scanshift
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
SCAN_NETLIST  ?= $(wildcard $(FLOW_DIR)/final.v)
SCAN_DB       ?= $(lastword $(wildcard $(addprefix $(FLOW_DIR)/,place.odb cts.odb repair.odb grt.odb drt.odb final.odb)))
SCAN_CASES    := $(wildcard tests/cases/scan_*.tcl)
SCAN_TIMEOUT  ?= 900

.PHONY: check-scan-shift check-scan-shift-case

# Without a final netlist, one is written from the newest database of the flow.
check-scan-shift:
	@mkdir -p $(SCAN_WORK); \
	netlist="$(SCAN_NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	  netlist=$(SCAN_WORK)/netlist.v; \
	  if [ ! -f "$(SCAN_DB)" ]; then \
	    echo "scan shift FAIL: no netlist or database in $(FLOW_DIR)"; exit 1; \
	  fi; \
	  echo "scan shift: netlist of $(SCAN_DB)"; \
	  rm -f $$netlist; \
	  SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$$netlist openroad -no_init -exit scripts/scan_shift_netlist.tcl \
	    > $(SCAN_WORK)/netlist.log 2>&1 || { echo "scan shift FAIL: see $(SCAN_WORK)/netlist.log"; exit 1; }; \
	fi; \
	python3 scripts/scan_shift.py $$netlist $(SCAN_CHAINS) --work $(SCAN_WORK)/run --timeout $(SCAN_TIMEOUT)

# Each case spoils a copy of the newest database, and the scan shift check
# must then fail.
check-scan-shift-case:
	@test -n "$(SCAN_CASES)" || { echo "no scan shift cases"; exit 1; }; \
	for case in $(SCAN_CASES); do \
	  FLOW_DIR=$(FLOW_DIR) SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(SCAN_WORK) \
	    scripts/scan_shift_case.sh $$case || exit 1; \
	done

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOURSTATE_DB    ?= $(or $(FLOW_DIR),build/flow)/place.odb
FOURSTATE_CASES := $(wildcard tests/cases/fourstate_*.patch)

.PHONY: check-four-state check-four-state-case

# RTL and placed netlist, functional and test mode
check-four-state:
	@python3 scripts/four_state.py --netlist-db $(FOURSTATE_DB)

# Each case patches a copy of the RTL, and the check must then fail.
check-four-state-case:
	@test -n "$(FOURSTATE_CASES)" || { echo "no four-state cases"; exit 1; }; \
	for case in $(FOURSTATE_CASES); do \
	  python3 scripts/four_state.py --case $$case || exit 1; \
	done

# ----------------------------------------------------------------------------
# Map decision
# ----------------------------------------------------------------------------

MAP_DECISION_CASES := $(wildcard tests/cases/mapdecision_*.patch)

.PHONY: check-map-decision check-map-decision-case

check-map-decision:
	@python3 scripts/map_decision.py

# Each case patches a copy of the RTL, and the check must then fail.
check-map-decision-case:
	@test -n "$(MAP_DECISION_CASES)" || { echo "no map decision cases"; exit 1; }; \
	for case in $(MAP_DECISION_CASES); do \
	  python3 scripts/map_decision.py --case $$case || exit 1; \
	done

# ----------------------------------------------------------------------------
# MBIST against planted SRAM faults
# ----------------------------------------------------------------------------

MBIST_WORK  ?= build/mbist
MBIST_CASES := $(wildcard tests/cases/mbist_*.patch)

.PHONY: check-mbist-faults check-mbist-faults-case

# SRAM models with planted faults
check-mbist-faults:
	@python3 tests/mbist/mbist_faults.py --out $(MBIST_WORK)

# Each case patches a copy of the RTL or the models, and the check must then
# fail.
check-mbist-faults-case:
	@test -n "$(MBIST_CASES)" || { echo "no MBIST fault cases"; exit 1; }; \
	for case in $(MBIST_CASES); do \
	  python3 tests/mbist/mbist_faults.py --out $(MBIST_WORK) --case $$case || exit 1; \
	done

# ----------------------------------------------------------------------------
# Stage clock switch
# ----------------------------------------------------------------------------

SWITCH_WORK  ?= build/switch
SWITCH_CASES := $(wildcard tests/cases/switch_*.patch)

.PHONY: check-switch check-switch-case

# Switch alone in Icarus, four seeds
check-switch:
	@SWITCH_WORK=$(SWITCH_WORK) tests/switch/run_switch.sh

# Each case patches a copy of the switch RTL, and the check must then fail.
check-switch-case:
	@test -n "$(SWITCH_CASES)" || { echo "no switch cases"; exit 1; }; \
	for case in $(SWITCH_CASES); do \
	  SWITCH_WORK=$(SWITCH_WORK) tests/switch/run_switch.sh --case $$case || exit 1; \
	done

# ----------------------------------------------------------------------------
# Strict antenna check of the GDS
# ----------------------------------------------------------------------------

ANTENNA_GDS     ?= $(FLOW_DIR)/final.gds
ANTENNA_TOP     ?= rbc_chip
ANTENNA_WORK    ?= build/antenna
ANTENNA_DECKS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 5400
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ANTENNA_CASES   := $(wildcard tests/cases/antenna_*.py)

.PHONY: check-antenna-strict check-antenna-strict-case

# The kit deck excuses a gate once any layer joins a driver or diode to its
# net. The strict copy drops that flag and counts a layer as zero only when
# the net, as joined up to that layer, already holds a diffusion of more than
# 0.16 um2. Each edit must match exactly once, so that a changed kit deck
# stops the check instead of running it unchanged.
#
# KLayout reads a relative report path from the deck's folder and still exits
# with 0 when it cannot write the report, so every path is absolute and the
# log is searched for errors.
check-antenna-strict:
	@work=$(abspath $(ANTENNA_WORK)); deck=$$work/strict.drc; \
	report=$$work/antenna.lyrdb; log=$$work/klayout.log; \
	fail() { echo "antenna strict FAIL: $$1"; exit 1; }; \
	mkdir -p $$work && rm -f $$deck $$report $$log || fail "cannot clear $$work"; \
	test -s "$(ANTENNA_GDS)" || fail "no GDS $(ANTENNA_GDS)"; \
	test -f "$(ANTENNA_DECKS)/antenna.drc" || fail "no kit deck $(ANTENNA_DECKS)/antenna.drc"; \
	command -v $(KLAYOUT) > /dev/null || fail "$(KLAYOUT) is not installed"; \
	\
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $$deck || fail "cannot write $$deck"; \
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	            "script_dir = '$(ANTENNA_DECKS)'"; do \
	  found=$$(grep -cF -- "$$edit" $$deck); \
	  test "$$found" = 1 || fail "the kit deck changed, $$found matches of $$edit"; \
	done; \
	\
	start=$$(date +%s); \
	timeout --kill-after=60 $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $$deck -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$$report -rd threads=$(ANTENNA_THREADS) > $$log 2>&1; \
	status=$$?; elapsed=$$(( $$(date +%s) - start )); \
	echo "antenna strict: $(ANTENNA_GDS) top $(ANTENNA_TOP), klayout $$elapsed s, log $$log"; \
	test $$status -ne 124 -a $$elapsed -lt $(ANTENNA_TIMEOUT) || fail "klayout timed out after $(ANTENNA_TIMEOUT) s"; \
	error=$$(grep -m 1 '^ERROR' $$log); \
	test $$status -eq 0 || fail "klayout exit status $$status, $${error:-no error line}, see $$log"; \
	test -z "$$error" || fail "klayout $$error, see $$log"; \
	python3 scripts/antenna_strict.py $$report --top $(ANTENNA_TOP)

# Each case script writes a GDS that must fail, and with --clean one that
# must pass.
check-antenna-strict-case:
	@test -n "$(ANTENNA_CASES)" || { echo "no antenna cases"; exit 1; }; \
	for case in $(ANTENNA_CASES); do \
	  ANTENNA_WORK=$(ANTENNA_WORK) ANTENNA_PYTHON=$(ANTENNA_PYTHON) scripts/antenna_strict_case.sh $$case || exit 1; \
	done
