# ============================================================================
# spare.mk
# Release 1.3: spare cells, the transition bar and frame-window power
# ============================================================================

# Release 1.3 is a new implementation of release 1.2's RTL (the power patch
# on release 1.1's patched copy, build/lp_src), built by the release flow in
# a folder of its own on release 1.2's floorplan, outline and pins, with
# spare cell clusters and the changes to the design repair that hold every
# signal net to 1.0 ns of transition (flow/rxbb_spare).
SPARE_BUILD ?= build/$(DESIGN)_spare
SPARE_MAKE   = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) BLOCK=$(DESIGN)_spare RTL="$(LP_RTL)" \
               ECO_SCRIPT=eco_lp FLOORPLAN_SCRIPT=floorplan_lp FLOORPLAN_INPUTS=signoff/$(DESIGN)_spare_start.def \
               PLACE_SCRIPT=place_spare PLACE_INPUTS="flow/scripts/spares.tcl flow/scripts/transitions.tcl flow/$(DESIGN)_spare/spare_plan.tcl" \
               CTS_SCRIPT=cts_spare CTS_INPUTS="flow/$(DESIGN)_lp/clock.tcl flow/$(DESIGN)_spare/clock.tcl flow/scripts/transitions.tcl" \
               SIZE_SCRIPT=size_spare FILL_SCRIPT=fill_lp FILL_INPUT=8_size SKEW_SPEF=$(SPARE_BUILD)/8_size
SPARE_STAGE ?= gds

.PHONY: spare-stage spare-release spare-place spare-plan spare-start-def

spare-stage: $(LP_SRC)/design.json
	@$(SPARE_MAKE) $(SPARE_STAGE)

spare-place: $(LP_SRC)/design.json
	@$(SPARE_MAKE) place

spare-release: $(LP_SRC)/design.json
	@$(SPARE_MAKE) gds fill

# The start of the frozen check: release 1.2's die, rows and pins, written
# from its final database by release 1.2's script. Committed, so that the
# sign-off configuration stands without a build.
spare-start-def: $(LP_BUILD)/final.odb
	@LP_START_ODB=$(LP_BUILD)/final.odb LP_START_DEF=signoff/$(DESIGN)_spare_start.def \
	    $(OPENROAD) flow/scripts/lp_start_def.tcl > build/spare_start_def.log 2>&1 || { tail build/spare_start_def.log; exit 1; }
	@grep '^lp_start_def' build/spare_start_def.log

# The clusters' places, from release 1.2's final placement. The plan is
# committed (flow/rxbb_spare/spare_plan.tcl), so that the flow stands
# without release 1.2's build.
spare-plan: $(LP_BUILD)/final.odb
	@mkdir -p $(SPARE_BUILD)
	@DESIGN=$(DESIGN)_spare SPARE_PLAN_ODB=$(LP_BUILD)/final.odb SPARE_PLAN_OUT=$(SPARE_BUILD)/spare_facts.txt \
	    $(OPENROAD) flow/scripts/spare_plan.tcl > $(SPARE_BUILD)/spare_plan.log 2>&1 || { tail $(SPARE_BUILD)/spare_plan.log; exit 1; }
	@$(PYTHON) scripts/spare_plan.py --facts $(SPARE_BUILD)/spare_facts.txt --run lp-4 --out flow/$(DESIGN)_spare/spare_plan.tcl

# buf_1 over 0.4 ns and the worst signal transition of a routed stage at the
# slow corner, for the run record: make transition-report
# TRANSITIONS_STAGE=build/rxbb_lp/8_size (release 1.2) or build/rxbb_spare/8_size
TRANSITIONS_STAGE ?= $(SPARE_BUILD)/8_size

.PHONY: transition-report
transition-report:
	@mkdir -p $(dir $(TRANSITIONS_STAGE))reports
	@TRANSITIONS_STAGE=$(TRANSITIONS_STAGE) TRANSITIONS_OUT=$(dir $(TRANSITIONS_STAGE))reports/transitions.txt \
	    DESIGN=$(DESIGN)_lp $(OPENROAD) flow/scripts/transitions_report.tcl \
	    > $(dir $(TRANSITIONS_STAGE))logs/transitions.log 2>&1 || { tail $(dir $(TRANSITIONS_STAGE))logs/transitions.log; exit 1; }
	@cat $(dir $(TRANSITIONS_STAGE))reports/transitions.txt

# The final layout without fill, the spares in red (runs/spare_route.png)
.PHONY: spare-image
spare-image:
	@klayout -zz -r flow/scripts/spare_image.py -rd def_file=$(SPARE_BUILD)/final.def \
	    -rd png_file=$(SPARE_BUILD)/reports/spare_layout.png > $(SPARE_BUILD)/logs/spare_image.log 2>&1 || \
	    { tail $(SPARE_BUILD)/logs/spare_image.log; exit 1; }
	@grep '^wrote' $(SPARE_BUILD)/logs/spare_image.log

# ----------------------------------------------------------------------------
# Views, own checks and sign-off
# ----------------------------------------------------------------------------

# The own checks read release 1.3's folder with release 1.2's RTL, held to
# the utilization goal of release 1.1 (specification, section 10).
SPARE_CHECKS      := check-scan check-reset check-skew check-layout
SIGNOFF_SPARE     := signoff run signoff/$(DESIGN)_spare.toml -j $(THREADS)
SIGNOFF_SPARE_OUT ?= build/signoff/spare

.PHONY: spare-views spare-checks spare-audit spare-check-views signoff-1.3 signoff-1.3-command signoff-1.3-own

spare-views: $(LP_SRC)/design.json
	@$(SPARE_MAKE) views

spare-checks: $(LP_SRC)/design.json
	@status=0; for target in $(SPARE_CHECKS); do \
	    echo "[$(DESIGN) spare] $$target"; \
	    $(SPARE_MAKE) $$target RESET_DESIGN=$(LP_SRC)/design.json CHECK_MAX_UTILIZATION=$(LP_UTILIZATION) || \
	        { status=1; echo "[$(DESIGN) spare] $$target FAILED"; }; \
	done; exit $$status

spare-audit: $(LP_SRC)/design.json
	@$(SPARE_MAKE) audit

spare-check-views: $(LP_SRC)/design.json
	@$(SPARE_MAKE) check-views

# The measured tables of the integration notes' release 1.3 section, e.g.
# make spare-integration-tables RUN=spare-1-signoff
.PHONY: spare-integration-tables
spare-integration-tables:
	@[ -n "$(RUN)" ] || { echo "spare-integration-tables: name the run, e.g. RUN=spare-1-signoff"; exit 1; }
	@$(PYTHON) checks/integration_tables.py --run $(RUN) --views $(SPARE_BUILD)/views --signoff $(SIGNOFF_SPARE_OUT) \
	    --checks $(SPARE_BUILD)/checks/views --config $(DESIGN)-spare --prefix 'spare ' \
	    --blocks clocks hold model decisions drop power

signoff-1.3:
	@$(MAKE) --no-print-directory spare-release
	@$(MAKE) --no-print-directory -k -j2 signoff-1.3-command signoff-1.3-own

signoff-1.3-command: spare-release
	$(SIGNOFF_SPARE) $(RECORD) --out $(SIGNOFF_SPARE_OUT)

signoff-1.3-own: spare-release
	@$(MAKE) --no-print-directory spare-views
	$(call own_checks,spare-audit spare-checks spare-check-views spare-report spare-report-selftest,1.3)

include flow/spare_checks.mk
include flow/spare_reach.mk


# Continuous integration: release 1.3 through placement, spares included,
# and its constraints before routing
.PHONY: signoff-spare-early
signoff-spare-early: spare-place
	$(SIGNOFF_SPARE) --early $(SPARE_BUILD)/5_place.odb --out build/signoff/ci-spare-early
