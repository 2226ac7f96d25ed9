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
