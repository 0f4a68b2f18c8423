# =============================================================================
# handoff.mk : views of the routed block for chip integration
# =============================================================================

HANDOFF_DIR     = $(DCC_ROOT)/build/dcc/handoff
HANDOFF_CORNERS = slow fast

# A session for each corner, with that corner's libraries alone.
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/dcc_%.lib): $(HANDOFF_DIR)/dcc_%.lib: \
        $(ORFS_RESULTS)/6_final.def $(DCC_ROOT)/flow/handoff.tcl $(DCC_ROOT)/constraints/dcc_func.sdc
	$(ORFS) run RUN_SCRIPT=$(DCC_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$* \
	    CORNERS=$* DCC_VIEW_CORNER=$* DCC_VIEWS=$(HANDOFF_DIR)
	test -s $@

$(HANDOFF_DIR)/dcc.gds: $(FINAL_DIR)/dcc.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/dcc_%.lib) $(HANDOFF_DIR)/dcc.gds
