# ============================================================================
# fill.mk
# Fill stage of rbc_chip from merged to final GDS
# ============================================================================

# The kit's metal fill runs as it is on the merged layout, on one core,
# because its script has no tiles.
FILL_THREADS  ?= 4
FILL_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_ENV      := env FLOW_DIR=$(FLOW_DIR) FILL_THREADS=$(FILL_THREADS) PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KLAYOUT)
KIT_FILL_ARGS ?= -rd no_activ

.PHONY: fill

fill: gds
	@$(STAGE) fill $(FLOW_DIR)/final.gds flow/fill_flatten.py flow/fill.py flow/fill_metal.py \
	  $(FLOW_DIR)/merged.gds -- sh -c '\
	  $(FILL_ENV) klayout -n sg13g2 -zz -r $(FILL_KLAYOUT)/tech/scripts/filler.py $(KIT_FILL_ARGS) \
	    -rd output_file=$(FLOW_DIR)/filled.gds $(FLOW_DIR)/merged.gds && \
	  $(FILL_ENV) klayout -zz -r flow/fill_flatten.py && \
	  $(FILL_ENV) klayout -zz -r flow/fill.py && \
	  $(FILL_ENV) klayout -zz -r flow/fill_metal.py'
