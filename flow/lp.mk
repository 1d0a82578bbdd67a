# ============================================================================
# lp.mk
# Release 1.2: power recovery on release 1.1's function
# ============================================================================

# Release 1.2 is a new implementation of release 1.1's patched RTL with the
# power patch (lp/rtl.patch) on top, built by the release flow in a folder of
# its own on release 1.1's floorplan, outline and pins. The RTL, bench and
# model of releases 1.0 and 1.1 are locked, so the patches apply to a copy
# under build/, named by a design file of its own.
LP_SRC     := build/lp_src
LP_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch lp/rtl.patch

.PHONY: lp-sources

$(LP_SRC).stamp: scripts/eco_sources.py $(LP_PATCHES) lp/rtl_files.txt eco/bench_runs.txt $(RTL) \
		$(wildcard tb/*.sv model/*.py) $(wildcard eco/cases/*.hex) design.json FORCE
	$(call stamp)

$(LP_SRC)/design.json: $(LP_SRC).stamp
	@$(PYTHON) scripts/eco_sources.py --out $(LP_SRC) $(foreach patch,$(LP_PATCHES),--patch $(patch)) \
	    --rtl-list lp/rtl_files.txt --data eco/cases --bench-runs eco/bench_runs.txt

lp-sources: $(LP_SRC)/design.json

# The start of the frozen check: release 1.1's die, rows and pins. The DEF
# is committed, so that the sign-off configuration stands without a build.
.PHONY: lp-start-def
lp-start-def: $(ECO_DIR)/final.odb
	@LP_START_ODB=$(ECO_DIR)/final.odb LP_START_DEF=signoff/$(DESIGN)_lp_start.def \
	    $(OPENROAD) flow/scripts/lp_start_def.tcl > build/lp_start_def.log 2>&1 || { tail build/lp_start_def.log; exit 1; }
	@grep '^lp_start_def' build/lp_start_def.log

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

# Release 1.0's stage rules build release 1.2 in its own folder, from the
# patched copy's RTL and with the settings of flow/rxbb_lp, which start from
# release 1.0's. Floorplan and channels are release 1.0's, which release
# 1.1 kept; the pins are release 1.1's, placed from the frozen check's start
# DEF by the floorplan stage (flow/scripts/floorplan_lp.tcl). Any stage
# target can be named, e.g. make lp-stage LP_STAGE=place.
LP_BUILD   ?= build/$(DESIGN)_lp
LP_RTL      = $(addprefix $(LP_SRC)/,$(shell grep -v '^[[:space:]]*\(\#\|$$\)' lp/rtl_files.txt))
LP_MAKE     = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) BLOCK=$(DESIGN)_lp RTL="$(LP_RTL)" ECO_SCRIPT=eco_lp \
              FLOORPLAN_SCRIPT=floorplan_lp FLOORPLAN_INPUTS=signoff/$(DESIGN)_lp_start.def PLACE_SCRIPT=place_lp \
              CTS_SCRIPT=cts_lp CTS_INPUTS=flow/$(DESIGN)_lp/clock.tcl FILL_SCRIPT=fill_lp FILL_INPUT=8_size \
              SKEW_SPEF=$(LP_BUILD)/8_size
LP_STAGE   ?= gds

# The last setup misses of the routed block on its own extraction with the
# kit's cell Liberty are sized away in place (flow/scripts/size_lp.tcl),
# and the result is extracted and reported in a session of its own.
# Release 1.3 sizes with its own copy of the stage (SIZE_SCRIPT=size_spare)
SIZE_SCRIPT ?= size_lp
# and release 1.4 with a block file of its own (SIZE_INPUTS)
SIZE_INPUTS ?=

$(BUILD)/8_size.stamp: $(sort flow/scripts/size_lp.tcl flow/scripts/$(SIZE_SCRIPT).tcl) flow/scripts/size_report_lp.tcl $(FLOW_LIB) $(SDC_FUNC) $(SIZE_INPUTS) \
		$(BUILD)/8_eco.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/8_size.odb: $(BUILD)/8_size.stamp
	$(call openroad_stage,$(SIZE_SCRIPT))
	@$(OPENROAD) -log $(BUILD)/logs/8_size_report.log flow/scripts/size_report_lp.tcl \
	    > $(BUILD)/logs/8_size_report.out 2>&1 || { tail -20 $(BUILD)/logs/8_size_report.out; exit 1; }
	@cat $(BUILD)/reports/size_summary.txt

$(BUILD)/8_size_%.spef: $(BUILD)/8_size.odb ;

.PHONY: lp-stage lp-release lp-place

lp-stage: $(LP_SRC)/design.json
	@$(LP_MAKE) $(LP_STAGE)

lp-place: $(LP_SRC)/design.json
	@$(LP_MAKE) place

lp-release: $(LP_SRC)/design.json
	@$(LP_MAKE) gds fill

# ----------------------------------------------------------------------------
# Views, own checks and sign-off
# ----------------------------------------------------------------------------

# The own checks read release 1.2's folder. The layout is held to the
# utilization goal of release 1.1 (specification, section 10), and the RTL
# of the reset check is the patched copy.
LP_UTILIZATION ?= 53.5
LP_CHECKS      := check-scan check-reset check-skew check-layout
SIGNOFF_LP     := signoff run signoff/$(DESIGN)_lp.toml -j $(THREADS)
SIGNOFF_LP_OUT ?= build/signoff/lp

.PHONY: lp-views lp-checks lp-audit lp-check-views signoff-1.2 signoff-1.2-command signoff-1.2-own

lp-views: $(LP_SRC)/design.json
	@$(LP_MAKE) views

lp-checks: $(LP_SRC)/design.json
	@status=0; for target in $(LP_CHECKS); do \
	    echo "[$(DESIGN) lp] $$target"; \
	    $(LP_MAKE) $$target RESET_DESIGN=$(LP_SRC)/design.json CHECK_MAX_UTILIZATION=$(LP_UTILIZATION) || \
	        { status=1; echo "[$(DESIGN) lp] $$target FAILED"; }; \
	done; exit $$status

lp-audit: $(LP_SRC)/design.json
	@$(LP_MAKE) audit

lp-check-views: $(LP_SRC)/design.json
	@$(LP_MAKE) check-views

# The measured tables of the integration notes' release 1.2 section, from
# the views, their checks and a sign-off run, e.g. make lp-integration-tables
# RUN=lp-2-signoff
.PHONY: lp-integration-tables
lp-integration-tables:
	@[ -n "$(RUN)" ] || { echo "lp-integration-tables: name the run, e.g. RUN=lp-2-signoff"; exit 1; }
	@$(PYTHON) checks/integration_tables.py --run $(RUN) --views $(LP_BUILD)/views --signoff $(SIGNOFF_LP_OUT) \
	    --checks $(LP_BUILD)/checks/views --config $(DESIGN)-lp --prefix 'lp ' \
	    --blocks clocks hold model decisions drop power

signoff-1.2:
	@$(MAKE) --no-print-directory lp-release
	@$(MAKE) --no-print-directory -k -j2 signoff-1.2-command signoff-1.2-own

signoff-1.2-command: lp-release
	$(SIGNOFF_LP) $(RECORD) --out $(SIGNOFF_LP_OUT)

signoff-1.2-own: lp-release
	@$(MAKE) --no-print-directory lp-views
	$(call own_checks,lp-audit lp-checks lp-check-views,1.2)

include flow/lp_equiv.mk
include flow/placed_power.mk

# ----------------------------------------------------------------------------
# Proofs of the surviving mutants
# ----------------------------------------------------------------------------

# Each .sby proves one survivor equivalent to the design from reset and
# shows, in its check task, that the same miter fails on a mutant that does
# change an output. sby exits 0 only when both hold.
LP_FORMAL := $(basename $(notdir $(wildcard lp/formal/mutant*.sby)))

.PHONY: lp-formal
lp-formal: $(LP_SRC)/design.json
	@$(PYTHON) lp/formal/miter.py
	@status=0; for proof in $(LP_FORMAL); do \
	    sby -j 4 -f --prefix build/lp_formal/run_$$proof lp/formal/$$proof.sby > build/lp_formal/$$proof.log 2>&1 \
	        && echo "lp-formal: $$proof PASS" || { status=1; echo "lp-formal: $$proof FAIL (build/lp_formal/$$proof.log)"; }; \
	done; exit $$status
