# ============================================================================
# rst.mk
# Release 1.4: reset assertion on clock edges and timed
# ============================================================================

# Release 1.4 is a new implementation of release 1.2's RTL with the reset
# patch (rst/rtl.patch) on top, built by release 1.3's flow in a folder of
# its own on release 1.2's floorplan, outline and pins, with release 1.3's
# spare clusters. Its sessions time reset assertion through the clear arcs
# (flow/rxbb_rst).
RST_SRC     := build/rst_src
RST_PATCHES := $(LP_PATCHES) rst/rtl.patch

.PHONY: rst-sources

$(RST_SRC).stamp: scripts/eco_sources.py $(RST_PATCHES) lp/rtl_files.txt eco/bench_runs.txt $(RTL) \
		$(wildcard tb/*.sv model/*.py) $(wildcard eco/cases/*.hex) design.json FORCE
	$(call stamp)

$(RST_SRC)/design.json: $(RST_SRC).stamp
	@$(PYTHON) scripts/eco_sources.py --out $(RST_SRC) $(foreach patch,$(RST_PATCHES),--patch $(patch)) \
	    --rtl-list lp/rtl_files.txt --data eco/cases --bench-runs eco/bench_runs.txt

rst-sources: $(RST_SRC)/design.json

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

# Any stage target can be named, e.g. make rst-stage RST_STAGE=place
RST_BUILD ?= build/$(DESIGN)_rst
RST_RTL    = $(addprefix $(RST_SRC)/,$(shell grep -v '^[[:space:]]*\(\#\|$$\)' lp/rtl_files.txt))
RST_MAKE   = $(MAKE) --no-print-directory BUILD=$(RST_BUILD) BLOCK=$(DESIGN)_rst RTL="$(RST_RTL)" \
             BLOCK_SETUP="flow/$(DESIGN)_rst/setup.tcl flow/$(DESIGN)_rst/reset_func.sdc flow/$(DESIGN)_rst/reset_domain.sdc flow/$(DESIGN)_spare/setup.tcl flow/$(DESIGN)_lp/setup.tcl" \
             ECO_SCRIPT=eco_lp FLOORPLAN_SCRIPT=floorplan_lp FLOORPLAN_INPUTS=signoff/$(DESIGN)_spare_start.def \
             PLACE_SCRIPT=place_spare PLACE_INPUTS="flow/scripts/spares.tcl flow/scripts/transitions.tcl flow/$(DESIGN)_spare/spare_plan.tcl" \
             CTS_SCRIPT=cts_spare CTS_INPUTS="flow/$(DESIGN)_lp/clock.tcl flow/$(DESIGN)_spare/clock.tcl flow/scripts/transitions.tcl" \
             SIZE_SCRIPT=size_spare SIZE_INPUTS=flow/$(DESIGN)_rst/size.tcl FILL_SCRIPT=fill_lp FILL_INPUT=8_size SKEW_SPEF=$(RST_BUILD)/8_size \
             SPARE_BUILD=$(RST_BUILD)
RST_STAGE ?= gds

.PHONY: rst-stage rst-release rst-place

rst-stage: $(RST_SRC)/design.json
	@$(RST_MAKE) $(RST_STAGE)

rst-place: $(RST_SRC)/design.json
	@$(RST_MAKE) place

rst-release: $(RST_SRC)/design.json
	@$(RST_MAKE) gds fill

# ----------------------------------------------------------------------------
# Reset assertion report
# ----------------------------------------------------------------------------

# The worst path from each synchronizer through its cleared flops into the
# other clock, the SRAM pins and the ports, in both modes at the slow and
# fast corners, one session each, with the flow's exceptions of the mode.
# RESET_ODB and RESET_SPEF name any routed stage and its extraction, e.g.
# make check-reset-assertion RESET_ODB=build/rxbb_spare/8_size.odb
# RESET_SPEF=build/rxbb_spare/8_size
# RESET_FUNC_SDC=flow/rxbb_rst/reset_domain.sdc for release 1.3, which has
# no gating at the SRAMs and ports.
RESET_ODB      ?= $(RST_BUILD)/8_size.odb
RESET_SPEF     ?= $(RST_BUILD)/8_size
RESET_REPORTS  ?= $(dir $(RESET_ODB))reports
RESET_FUNC_SDC  ?= flow/$(DESIGN)_rst/reset_func.sdc
RESET_SHIFT_SDC ?= flow/$(DESIGN)_rst/reset_shift.sdc

.PHONY: check-reset-assertion check-reset-assertion-selftest

check-reset-assertion:
	@mkdir -p $(RESET_REPORTS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	    CHECK_ODB=$(RESET_ODB) CHECK_SPEF=$(RESET_SPEF)_$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_EXTRA_SDC=$$([ $$mode = func ] && echo $(RESET_FUNC_SDC) || echo $(RESET_SHIFT_SDC)) CHECK_DETAIL=$(RESET_REPORTS)/reset_assertion_$${mode}_$$corner.txt \
	        $(CHECK_OPENROAD) checks/reset_assertion.tcl > $(RESET_REPORTS)/reset_assertion_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(reset_assertion|MISS|RESET ASSERTION|Error)' $(RESET_REPORTS)/reset_assertion_$${mode}_$$corner.log \
	        || echo "check-reset-assertion: no result in $(RESET_REPORTS)/reset_assertion_$${mode}_$$corner.log"; \
	done; done; exit $$status

# Passes only when the report rejects release 1.3's routed database, whose
# SRAM enables and strobes are not gated by the core reset, at the slow
# corner in func mode
check-reset-assertion-selftest:
	@mkdir -p $(RST_BUILD)/checks
	@CHECK_ODB=$(SPARE_BUILD)/8_size.odb CHECK_SPEF=$(SPARE_BUILD)/8_size_slow.spef CHECK_CORNER=slow CHECK_MODE=func \
	    CHECK_EXTRA_SDC=flow/$(DESIGN)_rst/reset_domain.sdc \
	    $(CHECK_OPENROAD) checks/reset_assertion.tcl > $(RST_BUILD)/checks/reset_assertion_selftest.log 2>&1; status=$$?; \
	grep -E '^(MISS|RESET ASSERTION)' $(RST_BUILD)/checks/reset_assertion_selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS  core max into SRAM pins' $(RST_BUILD)/checks/reset_assertion_selftest.log \
	        && grep -q '^MISS  core max to output ports' $(RST_BUILD)/checks/reset_assertion_selftest.log; then \
	    echo "check-reset-assertion-selftest: PASS, the report rejected release 1.3's ungated SRAMs and ports"; \
	else \
	    echo "check-reset-assertion-selftest: FAIL, the report exited $$status on release 1.3"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Views, own checks and sign-off
# ----------------------------------------------------------------------------

# The own checks read release 1.4's folder with its own RTL, held to the
# utilization goal of release 1.1 (specification, section 10)
RST_CHECKS      := check-scan check-reset check-skew check-layout
SIGNOFF_RST     := signoff run signoff/$(DESIGN)_rst.toml -j $(THREADS)
SIGNOFF_RST_OUT ?= build/signoff/rst

.PHONY: rst-views rst-checks rst-audit rst-check-views rst-spare-report signoff-1.4 signoff-1.4-command signoff-1.4-own \
	signoff-rst-function signoff-rst-early rst-integration-tables

rst-views: $(RST_SRC)/design.json
	@$(RST_MAKE) views

rst-checks: $(RST_SRC)/design.json
	@status=0; for target in $(RST_CHECKS); do \
	    echo "[$(DESIGN) rst] $$target"; \
	    $(RST_MAKE) $$target RESET_DESIGN=$(RST_SRC)/design.json CHECK_MAX_UTILIZATION=$(LP_UTILIZATION) || \
	        { status=1; echo "[$(DESIGN) rst] $$target FAILED"; }; \
	done; exit $$status

rst-audit: $(RST_SRC)/design.json
	@$(RST_MAKE) audit

rst-check-views: $(RST_SRC)/design.json
	@$(RST_MAKE) check-views

rst-spare-report:
	@$(MAKE) --no-print-directory spare-report SPARE_BUILD=$(RST_BUILD)

# The measured tables of the integration notes' release 1.4 section, e.g.
# make rst-integration-tables RUN=rst-1-sig
rst-integration-tables:
	@[ -n "$(RUN)" ] || { echo "rst-integration-tables: name the run, e.g. RUN=rst-1-sig"; exit 1; }
	@$(PYTHON) checks/integration_tables.py --run $(RUN) --views $(RST_BUILD)/views --signoff $(SIGNOFF_RST_OUT) \
	    --checks $(RST_BUILD)/checks/views --config $(DESIGN)-rst --prefix 'rst ' \
	    --blocks clocks hold model decisions drop power

signoff-1.4:
	@$(MAKE) --no-print-directory rst-release
	@$(MAKE) --no-print-directory -k -j2 signoff-1.4-command signoff-1.4-own

signoff-1.4-command: rst-release
	$(SIGNOFF_RST) $(RECORD) --out $(SIGNOFF_RST_OUT)

signoff-1.4-own: rst-release
	@$(MAKE) --no-print-directory rst-views
	$(call own_checks,rst-audit rst-checks rst-check-views rst-spare-report check-reset-assertion,1.4)

# Continuous integration: the released RTL's function checks, and release
# 1.4 through placement, spares included, with its constraints before routing
signoff-rst-function: $(RST_SRC)/design.json
	$(SIGNOFF_RST) --only design,bench,coverage,mutants --out build/signoff/ci-rst-function

signoff-rst-early: rst-place
	$(SIGNOFF_RST) --early $(RST_BUILD)/5_place.odb --out build/signoff/ci-rst-early

# ----------------------------------------------------------------------------
# Mutant proof
# ----------------------------------------------------------------------------

# Mutant 31 of the command's draw on the released RTL (pending_down_q of the
# profile accumulator held at 0) survives every bench, because no slip ever
# waits for its boundary. The proof shows that from reset with every input
# free, and its check task that the same assertions do not hold on a copy
# whose boundary comes a cycle early. Passes only when the proof passes and
# the check does not.
.PHONY: rst-formal
rst-formal: $(RST_SRC)/design.json
	@$(PYTHON) rst/formal/slip_pending.py
	@sby -f --prefix build/rst_formal/run rst/formal/slip_pending.sby > build/rst_formal/slip_pending.log 2>&1; \
	proof=$$(cat build/rst_formal/run_proof/status 2>/dev/null || echo ERROR); \
	check=$$(cat build/rst_formal/run_check/status 2>/dev/null || echo ERROR); \
	echo "rst-formal: proof $${proof%% *}, check $${check%% *}"; \
	if [ "$${proof%% *}" = PASS ] && [ "$${check%% *}" != PASS ] && [ "$${check%% *}" != ERROR ]; then \
	    echo "rst-formal: PASS, no slip waits, and the early boundary copy is not proved"; \
	else \
	    echo "rst-formal: FAIL (build/rst_formal/slip_pending.log)"; exit 1; \
	fi
