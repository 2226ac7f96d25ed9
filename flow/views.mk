# ============================================================================
# views.mk
# Hand-off views and timing reports of rbc_chip
# ============================================================================

VIEWS_DIR       := $(FLOW_DIR)/views
REPORTS_DIR     := $(FLOW_DIR)/reports
HANDOFF_CORNERS := slow typical fast
VIEW_INPUTS     := flow/views.tcl $(KIT) $(FLOW_DIR)/final.odb
CORNER_SPEF     := $(FLOW_DIR)/extract/rbc_chip.spef

.PHONY: views reports timing-excerpts

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The GDS with seal ring and fill is linked, not rebuilt. It comes from the
# fill stage where flow/fill.mk is present, else from the gds stage. The
# corner sessions scale one sign-off extraction.
GDS_STAGE ?= $(if $(wildcard flow/fill.mk),fill,gds)

views: $(GDS_STAGE)
	@$(STAGE) views_gds $(VIEWS_DIR)/rbc_chip.gds $(FLOW_DIR)/final.gds -- \
	  sh -c 'mkdir -p $(VIEWS_DIR) && ln -f $(FLOW_DIR)/final.gds $(VIEWS_DIR)/rbc_chip.gds'
	@$(STAGE) views_layout $(VIEWS_DIR)/rbc_chip_supply.v $(VIEW_INPUTS) -- \
	  env VIEW_STEP=layout $(OPENROAD) flow/views.tcl
	@$(STAGE) views_extract $(CORNER_SPEF) $(VIEW_INPUTS) -- \
	  env VIEW_STEP=extract $(OPENROAD) flow/views.tcl
	@for mode in $(MODES); do \
	  $(STAGE) views_sdc_$$mode $(VIEWS_DIR)/rbc_chip_$$mode.sdc $(VIEW_INPUTS) $(SDC_FILES) -- \
	    env VIEW_STEP=sdc MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) views_$$corner $(VIEWS_DIR)/rbc_chip_$$corner.lib $(VIEW_INPUTS) $(SDC_FILES) $(CORNER_SPEF) -- \
	    env VIEW_STEP=corner CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Timing reports by mode and corner
# ----------------------------------------------------------------------------

# Every mode and corner is reported before a failing one fails the target.
reports: views
	@status=0; \
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(STAGE) reports_$${mode}_$$corner $(REPORTS_DIR)/$${mode}_$${corner}_summary.txt flow/reports.tcl \
	      $(KIT) $(SDC_FILES) $(FLOW_DIR)/final.odb $(VIEWS_DIR)/rbc_chip_$$corner.spef -- \
	      env MODE=$$mode CORNER=$$corner $(OPENROAD) flow/reports.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# make timing-excerpts EXCERPTS_DIR=runs/timing-release cuts one short file
# for each mode and corner from the reports.
EXCERPTS_DIR ?= $(FLOW_DIR)/excerpts

timing-excerpts: reports
	MODES="$(MODES)" CORNERS="$(HANDOFF_CORNERS)" scripts/timing_excerpts.sh --reports $(REPORTS_DIR) $(EXCERPTS_DIR)

# ----------------------------------------------------------------------------
# Views against the sign-off run
# ----------------------------------------------------------------------------

# After make signoff: the netlist must equal the finish stage's, each SPEF
# sign-off's extraction of its corner (date line aside, capacitance unit as
# a number), each timing model the chip's own timing of its corner (delays
# to the clocked outputs at the board load, and clock insertion), and each
# written SDC must time the slow corner as the committed one does. Every
# comparison runs before a failing one fails the target.
SIGNOFF_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
VIEWS_CHECK_DIR := $(FLOW_DIR)/views_check
# The board load of the constraints' set_load, at which the model's output
# arcs are read, and the agreement asked of the model
BOARD_LOAD_PF      := 10.0
MODEL_TOLERANCE_NS := 0.005

.PHONY: views-check

views-check: reports
	@status=0; \
	mkdir -p $(VIEWS_CHECK_DIR); \
	if cmp $(VIEWS_DIR)/rbc_chip.v $(FLOW_DIR)/final.v; then \
	  echo "views-check netlist: same as final.v"; \
	else \
	  echo "views-check netlist: FAIL"; status=1; \
	fi; \
	for pair in $(SIGNOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  ours=$(VIEWS_DIR)/rbc_chip_$$corner.spef; \
	  theirs=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
	  unit_ours=$$(awk '/^\*C_UNIT/ {print $$2 + 0; exit}' $$ours 2>/dev/null); \
	  unit_theirs=$$(awk '/^\*C_UNIT/ {print $$2 + 0; exit}' $$theirs 2>/dev/null); \
	  grep -v '^\*DATE\|^\*C_UNIT' $$ours > $(VIEWS_CHECK_DIR)/ours.spef 2>/dev/null; \
	  grep -v '^\*DATE\|^\*C_UNIT' $$theirs > $(VIEWS_CHECK_DIR)/theirs.spef 2>/dev/null; \
	  if [ -f $$ours ] && [ -f $$theirs ] && [ -n "$$unit_ours" ] && [ "$$unit_ours" = "$$unit_theirs" ] && \
	     cmp -s $(VIEWS_CHECK_DIR)/ours.spef $(VIEWS_CHECK_DIR)/theirs.spef; then \
	    echo "views-check spef $$corner: same as $$theirs (C_UNIT $$unit_ours)"; \
	  else \
	    echo "views-check spef $$corner: FAIL against $$theirs"; status=1; \
	  fi; \
	done; \
	rm -f $(VIEWS_CHECK_DIR)/ours.spef $(VIEWS_CHECK_DIR)/theirs.spef; \
	for corner in $(HANDOFF_CORNERS); do \
	  measured=$(VIEWS_CHECK_DIR)/liberty_$$corner.txt; \
	  rm -f $$measured; \
	  if env VIEW_STEP=measure CORNER=$$corner MEASURE_OUT=$$measured $(OPENROAD) flow/views.tcl \
	       > $(VIEWS_CHECK_DIR)/liberty_$$corner.log 2>&1 && \
	     scripts/liberty_compare.py $(VIEWS_DIR)/rbc_chip_$$corner.lib $$measured $(BOARD_LOAD_PF) $(MODEL_TOLERANCE_NS) \
	       > $(VIEWS_CHECK_DIR)/liberty_$$corner.rpt 2>&1; then \
	    echo "views-check liberty $$corner: $$(tail -1 $(VIEWS_CHECK_DIR)/liberty_$$corner.rpt)"; \
	  else \
	    echo "views-check liberty $$corner: FAIL, see $(VIEWS_CHECK_DIR)/liberty_$$corner.rpt and .log"; status=1; \
	  fi; \
	done; \
	for mode in $(MODES); do \
	  rm -f $(VIEWS_CHECK_DIR)/$${mode}_slow_summary.txt; \
	  env MODE=$$mode CORNER=slow MODE_SDCS="$$mode $(VIEWS_DIR)/rbc_chip_$$mode.sdc" REPORTS_OUT=$(VIEWS_CHECK_DIR) \
	    $(OPENROAD) flow/reports.tcl > $(VIEWS_CHECK_DIR)/$$mode.log 2>&1; \
	  if [ -f $(VIEWS_CHECK_DIR)/$${mode}_slow_summary.txt ] && \
	     diff $(REPORTS_DIR)/$${mode}_slow_summary.txt $(VIEWS_CHECK_DIR)/$${mode}_slow_summary.txt; then \
	    echo "views-check sdc $$mode: slow corner timed as with the committed SDC"; \
	  else \
	    echo "views-check sdc $$mode: FAIL, log in $(VIEWS_CHECK_DIR)/$$mode.log"; status=1; \
	  fi; \
	done; \
	exit $$status
