# ============================================================================
# views.mk
# Hand-off views and their reading in the integrator's tools
# ============================================================================

VIEWS         ?= $(BUILD)/views
VIEW_CORNERS  := typ slow fast
VIEW_MODES    := func shift
VIEW_FILES    := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef $(DESIGN)_$(corner)_arrival.tcl) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)

VIEWS_CHECK_DIR ?= $(BUILD)/checks
VIEWS_THREADS   ?= 4
VIEWS_OPENROAD  := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA       := sta -no_splash -threads $(VIEWS_THREADS) -exit

.PHONY: views check-views check-views-selftest integration-tables

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views: $(VIEWS)/$(DESIGN).gds

$(VIEWS)/views.stamp: flow/scripts/views.tcl flow/scripts/views_sdc.tcl $(FLOW_LIB) $(SDC_FUNC) $(SDC_SHIFT) \
		$(BUILD)/final.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

# The typical session writes the netlists and the abstract, and each
# corner's parasitics and timing model have a session of their own. The
# SDC of each mode is written after them, on the typical parasitics.
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/views.stamp
	@mkdir -p $(BUILD)/logs
	@echo "[$(DESIGN)] views"
	@for corner in $(VIEW_CORNERS); do \
	    DESIGN=$(BLOCK) VIEW_DIR=$(VIEWS) VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/views_$$corner.log \
	        flow/scripts/views.tcl > $(BUILD)/logs/views_$$corner.out 2>&1 || \
	        { tail -20 $(BUILD)/logs/views_$$corner.out; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	    DESIGN=$(BLOCK) VIEW_DIR=$(VIEWS) VIEW_MODE=$$mode $(OPENROAD) -log $(BUILD)/logs/views_$$mode.log \
	        flow/scripts/views_sdc.tcl > $(BUILD)/logs/views_$$mode.out 2>&1 || \
	        { tail -20 $(BUILD)/logs/views_$$mode.out; exit 1; }; \
	done
	@ls $(VIEWS)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds $(VIEWS)/$(DESIGN).lef
	cp $(BUILD)/final.gds $@

# ----------------------------------------------------------------------------
# Reading the views
# ----------------------------------------------------------------------------

# Each view is read once in the tool that the chip's integration uses:
# KLayout for the GDS, OpenROAD for the LEF with the kit's technology LEF,
# OpenSTA for each timing model in a wrapper with the port budgets and for
# the netlist with each corner's parasitics and each mode's SDC, and Yosys
# for the power netlist. A missing view or a failed read fails the target.
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)/views
	@status=0; \
	for file in $(VIEW_FILES); do \
	    [ -f $(VIEWS)/$$file ] || { echo "MISS  missing $(VIEWS)/$$file"; status=1; }; \
	done; \
	klayout -zz -r checks/views_gds.py -rd views=$(VIEWS) -rd top=$(DESIGN) \
	    > $(VIEWS_CHECK_DIR)/views/gds.log 2>&1 || status=1; \
	grep -E '^(gds|MISS|VIEWS)|Error' $(VIEWS_CHECK_DIR)/views/gds.log; \
	CHECK_VIEWS=$(VIEWS) $(VIEWS_OPENROAD) checks/views_lef.tcl > $(VIEWS_CHECK_DIR)/views/lef.log 2>&1 || status=1; \
	grep -E '^(lef|pins|obs|MISS|VIEWS|Error)' $(VIEWS_CHECK_DIR)/views/lef.log; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    CHECK_VIEWS=$(VIEWS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_WORK=$(VIEWS_CHECK_DIR)/views \
	        $(VIEWS_STA) checks/views_liberty.tcl > $(VIEWS_CHECK_DIR)/views/liberty_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(arcs|ports|note|MISS|VIEWS|Error)' $(VIEWS_CHECK_DIR)/views/liberty_$${corner}_$$mode.log; \
	done; done; \
	for run in slow:func typ:func fast:func typ:shift; do \
	    corner=$${run%:*}; mode=$${run#*:}; \
	    CHECK_VIEWS=$(VIEWS) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        $(VIEWS_STA) checks/views_netlist.tcl > $(VIEWS_CHECK_DIR)/views/netlist_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(flat|ports|MISS|VIEWS|Error)' $(VIEWS_CHECK_DIR)/views/netlist_$${corner}_$$mode.log; \
	done; \
	yosys -p "read_verilog $(VIEWS)/$(DESIGN)_pg.v; script checks/views_pg.ys" \
	    > $(VIEWS_CHECK_DIR)/views/pg.log 2>&1 && echo "VIEWS POWER NETLIST PASS" || \
	    { status=1; grep -E 'ERROR|Assertion' $(VIEWS_CHECK_DIR)/views/pg.log; echo "VIEWS POWER NETLIST FAIL"; }; \
	grep -E '^ +[0-9]+ cells$$' $(VIEWS_CHECK_DIR)/views/pg.log; \
	exit $$status

# Passes only when the LEF and Liberty checks reject a broken copy of the
# views with the expected misses
check-views-selftest:
	@mkdir -p $(VIEWS_CHECK_DIR)/views_bad
	@tclsh tests/cases/views_bad.tcl $(VIEWS) $(VIEWS_CHECK_DIR)/views_bad/views $(DESIGN) || exit 1
	@log=$(VIEWS_CHECK_DIR)/views_bad/check.log; : > $$log; status=0; \
	CHECK_VIEWS=$(VIEWS_CHECK_DIR)/views_bad/views $(VIEWS_OPENROAD) checks/views_lef.tcl >> $$log 2>&1 || status=$$((status + 1)); \
	for corner in slow fast; do \
	    CHECK_VIEWS=$(VIEWS_CHECK_DIR)/views_bad/views CHECK_CORNER=$$corner CHECK_MODE=func \
	        CHECK_WORK=$(VIEWS_CHECK_DIR)/views_bad $(VIEWS_STA) checks/views_liberty.tcl >> $$log 2>&1 || status=$$((status + 1)); \
	done; \
	grep -E '^(MISS|VIEWS)' $$log; \
	if [ $$status -eq 3 ] && grep -q '^MISS  pin dec_valid on Metal2 at the north edge' $$log \
	        && grep -q '^MISS  pin rpt_ready has no hold arc from clk_core' $$log \
	        && grep -q '^MISS  missing .*_fast_arrival.tcl' $$log; then \
	    echo "check-views-selftest: PASS, the checks rejected the moved pin, the missing arc and the missing file"; \
	else \
	    echo "check-views-selftest: FAIL, $$status of 3 checks failed on the broken views"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------

# Refills the measured tables of the integration notes from a run's views,
# view checks and sign-off outputs, e.g. make integration-tables RUN=signoff-2
integration-tables:
	@[ -n "$(RUN)" ] || { echo "integration-tables: name the run, e.g. RUN=signoff-2"; exit 1; }
	@$(PYTHON) checks/integration_tables.py --run $(RUN) --views $(VIEWS) --signoff $(SIGNOFF_OUT) \
	    --checks $(VIEWS_CHECK_DIR)/views --chains $(BUILD)/reports/6_stitch_chains.rpt
