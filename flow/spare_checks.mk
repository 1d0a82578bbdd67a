# ============================================================================
# spare_checks.mk
# Spare cell report of release 1.3 and its self-test
# ============================================================================

# The report reads the build's placement and final databases and its GDS
# and writes nothing beside them but its reports and checks folders, e.g.
# make spare-report SPARE_BUILD=build/rxbb_spare. The inputs are no
# prerequisites, so that the report never starts a stage of the build, and
# a missing one fails the report itself.
SPARE_BUILD        ?= build/$(DESIGN)_spare
SPARE_REPORT_PLAN  ?= flow/$(DESIGN)_spare/spare_plan.tcl
SPARE_REPORT_SETUP ?= flow/$(DESIGN)_spare/setup.tcl
SPARE_CHECKS_DIR    = $(SPARE_BUILD)/checks
SPARE_REPORT        = $(PYTHON) checks/spare_report.py --openroad "$(OPENROAD)" \
                      --plan $(SPARE_REPORT_PLAN) --setup $(SPARE_REPORT_SETUP) --place $(SPARE_BUILD)/5_place.odb

.PHONY: spare-report spare-report-selftest

spare-report:
	@$(SPARE_REPORT) --final $(SPARE_BUILD)/final.odb --gds $(SPARE_BUILD)/final.gds \
	    --work $(SPARE_CHECKS_DIR)/spare_report --report $(SPARE_BUILD)/reports/spare_report.txt

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Passes only when the report rejects a final database with one spare
# moved, one resized, one removed, one input on a logic net and one tie net
# with a logic load, a GDS with one spare moved and one removed, and a
# missing input, each by its own miss
spare-report-selftest:
	@mkdir -p $(SPARE_CHECKS_DIR)
	@SPARE_ODB=$(SPARE_BUILD)/final.odb SPARE_BAD_ODB=$(SPARE_CHECKS_DIR)/spare_bad.odb \
	    SPARE_SETUP=$(SPARE_REPORT_SETUP) SPARE_PLAN=$(SPARE_REPORT_PLAN) \
	    $(OPENROAD) checks/spare_report.tcl > $(SPARE_CHECKS_DIR)/spare_bad.log 2>&1 || \
	    { tail $(SPARE_CHECKS_DIR)/spare_bad.log; exit 1; }
	@$(PYTHON) checks/spare_report.py --break-gds $(SPARE_BUILD)/final.gds $(SPARE_CHECKS_DIR)/spare_bad.gds \
	    --plan $(SPARE_REPORT_PLAN) --top $(DESIGN) >> $(SPARE_CHECKS_DIR)/spare_bad.log 2>&1 || \
	    { tail $(SPARE_CHECKS_DIR)/spare_bad.log; exit 1; }
	@grep '^spare_bad' $(SPARE_CHECKS_DIR)/spare_bad.log
	@$(SPARE_REPORT) --final $(SPARE_CHECKS_DIR)/spare_bad.odb --gds $(SPARE_CHECKS_DIR)/spare_bad.gds \
	    --work $(SPARE_CHECKS_DIR)/spare_selftest --report $(SPARE_CHECKS_DIR)/spare_selftest.txt \
	    > $(SPARE_CHECKS_DIR)/spare_selftest.log 2>&1; status=$$?; \
	grep -E '^(MISS|spare_report:)' $(SPARE_CHECKS_DIR)/spare_selftest.log; \
	$(SPARE_REPORT) --final $(SPARE_BUILD)/final.odb --gds $(SPARE_CHECKS_DIR)/no_such.gds \
	    --work $(SPARE_CHECKS_DIR)/spare_selftest_missing --report $(SPARE_CHECKS_DIR)/spare_selftest_missing.txt \
	    > $(SPARE_CHECKS_DIR)/spare_selftest_missing.log 2>&1; missing_status=$$?; \
	grep -E '^(MISS|spare_report:)' $(SPARE_CHECKS_DIR)/spare_selftest_missing.log; \
	report=$(SPARE_CHECKS_DIR)/spare_selftest.txt; \
	if [ $$status -eq 1 ] && [ $$missing_status -eq 1 ] \
	        && grep -q '^MISS  final spare_c03_nand2_1_0 at ' $$report \
	        && grep -q '^MISS  final spare_c08_a21oi_2_0 is sg13g2_a21oi_1' $$report \
	        && grep -q '^MISS  final spare_c13_xor2_1_0 missing' $$report \
	        && grep -q '^MISS  final input spare_c20_nor2_1_1/A on net .*, not a tie net of c20' $$report \
	        && grep -q '^MISS  final tie net spare_c27_tie_0_lo drives a logic load' $$report \
	        && grep -q '^MISS  GDS spare_c35_.*: no ' $$report \
	        && grep -q '^MISS  GDS spare_c40_.*: no ' $$report \
	        && grep -q '^MISS  missing input gds' $(SPARE_CHECKS_DIR)/spare_selftest_missing.txt; then \
	    echo "spare-report-selftest: PASS, the report rejected every broken case"; \
	else \
	    echo "spare-report-selftest: FAIL, the report exited $$status on the broken copies and $$missing_status on a missing GDS"; exit 1; \
	fi
