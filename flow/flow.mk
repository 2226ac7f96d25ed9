# ============================================================================
# flow.mk
# Physical flow stages of rbc_chip, from RTL to placement
# ============================================================================

FLOW_DIR  ?= build/flow
THREADS   ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODE_SDCS ?= func constraints/func.sdc shift constraints/shift.sdc mbist constraints/mbist.sdc
MODES     := func shift mbist

export FLOW_DIR THREADS RTL_FILES MODE_SDCS

STAGE     := flow/run_stage.sh
OPENROAD  := openroad -no_init -exit -threads $(THREADS)
KIT       := flow/kit.tcl flow/checks.tcl
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: synth floorplan scan pdn place-db place timing check-floorplan check-cases check-floorplan-cases check-power-sources \
        flow-times flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	@$(STAGE) synth $(FLOW_DIR)/synth.v flow/synth.tcl flow/kit.tcl $(RTL_FILES) -- \
	  yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(FLOW_DIR)/floorplan.odb flow/floorplan.tcl flow/settings.tcl $(KIT) \
	  $(FLOW_DIR)/synth.v -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(FLOW_DIR)/scan.odb flow/scan.tcl $(KIT) $(FLOW_DIR)/floorplan.odb -- \
	  $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn $(FLOW_DIR)/pdn.odb flow/pdn.tcl $(KIT) $(FLOW_DIR)/scan.odb -- \
	  $(OPENROAD) flow/pdn.tcl

place-db: pdn
	@$(STAGE) place $(FLOW_DIR)/place.odb flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl \
	  $(KIT) $(SDC_FILES) $(FLOW_DIR)/pdn.odb -- $(OPENROAD) flow/place.tcl

place: place-db
	@$(MAKE) --no-print-directory timing STAGE_NAME=place

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------

STAGE_NAME ?= place

# Every mode is reported before a failing one fails the target.
timing:
	@status=0; \
	for mode in $(MODES); do \
	  $(MAKE) --no-print-directory timing-$$mode || status=1; \
	done; \
	exit $$status

timing-%:
	@MODE=$* STAGE=$(STAGE_NAME) $(STAGE) timing_$*_$(STAGE_NAME) $(FLOW_DIR)/timing_$*.txt \
	  flow/timing.tcl $(KIT) $(SDC_FILES) $(FLOW_DIR)/$(STAGE_NAME).odb -- \
	  env MODE=$* STAGE=$(STAGE_NAME) $(OPENROAD) flow/timing.tcl; \
	status=$$?; \
	test -f $(FLOW_DIR)/timing_$*.txt && cat $(FLOW_DIR)/timing_$*.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan: place-db
	$(OPENROAD) scripts/check_floorplan.tcl

# Each case spoils a copy of the placed database, the settings or the
# constraints, and the check that it names must then fail.
CASES := $(wildcard tests/cases/floorplan_*.tcl tests/cases/settings_*.tcl \
                    tests/cases/supply_*.tcl tests/cases/sdc_*.sdc)

check-cases: place-db
	@for case in $(CASES); do \
	  scripts/check_case.sh $$case || exit 1; \
	done

check-floorplan-cases: check-cases

# Core supply feed points of the sign-off configuration against the grid
check-power-sources: pdn
	$(OPENROAD) scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

flow-times:
	@for stage in synth floorplan scan pdn place $(addprefix timing_,$(addsuffix _place,$(MODES))); do \
	  test -f $(FLOW_DIR)/logs/$$stage.seconds && printf "%-18s %6s s\n" $$stage "$$(cat $(FLOW_DIR)/logs/$$stage.seconds)"; \
	done; true

flow-clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# A full-size picture and a small one for the run records
%-image:
	QT_QPA_PLATFORM=offscreen STAGE=$* openroad -no_init -gui flow/layout_image.tcl > $(FLOW_DIR)/logs/$*-image.log 2>&1
	convert $(FLOW_DIR)/$*.png -resize 480x -colors 32 $(FLOW_DIR)/$*-small.png
	@echo "pictures in $(FLOW_DIR)/$*.png and $(FLOW_DIR)/$*-small.png"
