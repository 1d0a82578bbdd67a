# ============================================================================
# checks.mk
# Scan, reset, clock skew and final layout checks
# ============================================================================

# A self-test passes only when its check rejects the broken input with the
# expected misses.

CHECKS_DIR     ?= $(BUILD)/checks
CHECK_THREADS  ?= 4
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

SCAN_ODB       ?= $(BUILD)/final.odb
RESET_NETLISTS ?= $(BUILD)/1_synth.v $(BUILD)/final.v
RESET_DESIGN   ?= design.json
SKEW_ODB       ?= $(BUILD)/final.odb
SKEW_SPEF      ?= $(BUILD)/8_eco
SKEW_CORNERS   ?= slow fast
LAYOUT_ODB     ?= $(BUILD)/final.odb

# The parasitics of each corner are extracted beside the database after the
# ECO, scaled as the sign-off scales them (SKEW_SPEF_CORNER.spef)
$(BUILD)/8_eco_%.spef: $(BUILD)/8_eco.odb ;
SKEW_SPEF_FILES = $(foreach corner,$(SKEW_CORNERS),$(SKEW_SPEF)_$(corner).spef)

.PHONY: check-scan check-scan-selftest check-reset check-reset-selftest check-skew check-skew-selftest \
	check-layout check-layout-selftest

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan: $(SCAN_ODB)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) checks/scan_shift.py --odb $(SCAN_ODB) --work $(CHECKS_DIR)/scan_shift \
	    --threads $(CHECK_THREADS)

check-scan-selftest: $(SCAN_ODB)
	@mkdir -p $(CHECKS_DIR)/scan_shift_selftest
	@$(PYTHON) tests/cases/scan_shift_bad.py --odb $(SCAN_ODB) --out $(CHECKS_DIR)/scan_shift_selftest/bad.v
	@$(PYTHON) checks/scan_shift.py --netlist $(CHECKS_DIR)/scan_shift_selftest/bad.v \
	    --work $(CHECKS_DIR)/scan_shift_selftest > $(CHECKS_DIR)/scan_shift_selftest/check.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/scan_shift_selftest/check.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS  chain 5: ' $(CHECKS_DIR)/scan_shift_selftest/check.log \
	        && grep -q '^MISS  3 scan flops in no chain' $(CHECKS_DIR)/scan_shift_selftest/check.log; then \
	    echo "check-scan-selftest: PASS, the check rejected both broken chains"; \
	else \
	    echo "check-scan-selftest: FAIL, the check exited $$status on broken chains"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-reset: $(RESET_NETLISTS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(PYTHON) checks/reset_xcheck.py --design $(RESET_DESIGN) --work $(CHECKS_DIR)/reset_xcheck/rtl || status=1; \
	for netlist in $(RESET_NETLISTS); do \
	    $(PYTHON) checks/reset_xcheck.py --netlist $$netlist \
	        --work $(CHECKS_DIR)/reset_xcheck/$$(basename $$netlist .v) || status=1; \
	done; exit $$status

check-reset-selftest:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) checks/reset_xcheck.py --replace rtl/responder.sv=tests/cases/reset_xcheck_responder.sv \
	    --work $(CHECKS_DIR)/reset_xcheck_selftest > $(CHECKS_DIR)/reset_xcheck_selftest.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/reset_xcheck_selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS  tx_trigger: X/Z release' $(CHECKS_DIR)/reset_xcheck_selftest.log; then \
	    echo "check-reset-selftest: PASS, the check rejected the responder without reset"; \
	else \
	    echo "check-reset-selftest: FAIL, the check exited $$status on the responder without reset"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

# One session for each corner
check-skew: $(SKEW_ODB) $(SKEW_SPEF_FILES)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(SKEW_CORNERS); do \
	    CHECK_ODB=$(SKEW_ODB) CHECK_SPEF=$(SKEW_SPEF)_$$corner.spef CHECK_CORNER=$$corner \
	        $(CHECK_OPENROAD) checks/clock_skew.tcl > $(CHECKS_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
	    grep -E '^(clock arrival|group|all flops|port registers|crossing registers|MISS|CLOCK SKEW|Error)' \
	        $(CHECKS_DIR)/clock_skew_$$corner.log; \
	done; exit $$status

check-skew-selftest: $(SKEW_ODB) $(SKEW_SPEF)_slow.spef
	@mkdir -p $(CHECKS_DIR)
	@CHECK_ODB=$(SKEW_ODB) CHECK_BAD_ODB=$(CHECKS_DIR)/clock_skew_bad.odb \
	    $(CHECK_OPENROAD) tests/cases/clock_skew_bad.tcl > $(CHECKS_DIR)/clock_skew_bad.log 2>&1 || \
	    { tail $(CHECKS_DIR)/clock_skew_bad.log; exit 1; }
	@CHECK_ODB=$(CHECKS_DIR)/clock_skew_bad.odb CHECK_SPEF=$(SKEW_SPEF)_slow.spef CHECK_CORNER=slow \
	    $(CHECK_OPENROAD) checks/clock_skew.tcl > $(CHECKS_DIR)/clock_skew_selftest.log 2>&1; status=$$?; \
	grep -E '^(port registers|MISS|CLOCK SKEW)' $(CHECKS_DIR)/clock_skew_selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS  port registers on clk_core spread' $(CHECKS_DIR)/clock_skew_selftest.log; then \
	    echo "check-skew-selftest: PASS, the check rejected the late port register"; \
	else \
	    echo "check-skew-selftest: FAIL, the check exited $$status on a late port register"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The floorplan check holds the final database to the outline, utilization,
# macro and pin targets, and the final check adds the hold delay cells.
check-layout: $(LAYOUT_ODB)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	CHECK_ODB=$(LAYOUT_ODB) $(CHECK_OPENROAD) checks/floorplan_check.tcl > $(CHECKS_DIR)/layout_floorplan.log 2>&1 || status=1; \
	grep -E '^(ok|MISS|FLOORPLAN)' $(CHECKS_DIR)/layout_floorplan.log; \
	CHECK_ODB=$(LAYOUT_ODB) $(CHECK_OPENROAD) checks/layout_final.tcl > $(CHECKS_DIR)/layout_final.log 2>&1 || status=1; \
	grep -E '^(hold|    |MISS|LAYOUT)' $(CHECKS_DIR)/layout_final.log; \
	exit $$status

check-layout-selftest: $(LAYOUT_ODB)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_ODB=$(LAYOUT_ODB) CHECK_BAD_ODB=$(CHECKS_DIR)/layout_bad.odb \
	    $(CHECK_OPENROAD) tests/cases/layout_bad.tcl > $(CHECKS_DIR)/layout_bad.log 2>&1 || \
	    { tail $(CHECKS_DIR)/layout_bad.log; exit 1; }
	@CHECK_ODB=$(CHECKS_DIR)/layout_bad.odb $(CHECK_OPENROAD) checks/floorplan_check.tcl \
	    > $(CHECKS_DIR)/layout_selftest.log 2>&1; status=$$?; \
	grep -E '^(MISS|FLOORPLAN)' $(CHECKS_DIR)/layout_selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS  utilization' $(CHECKS_DIR)/layout_selftest.log \
	        && grep -q '^MISS  u_result1 orientation' $(CHECKS_DIR)/layout_selftest.log \
	        && grep -q '^MISS  port irq on TopMetal2' $(CHECKS_DIR)/layout_selftest.log; then \
	    echo "check-layout-selftest: PASS, the check rejected the broken final database"; \
	else \
	    echo "check-layout-selftest: FAIL, the check exited $$status on a broken final database"; exit 1; \
	fi
