# ============================================================================
# Makefile
# rxbb implementation flow
# ============================================================================

DESIGN    ?= rxbb
THREADS   ?= 8
# Folder of the block's own settings under flow/; release 1.2 overrides
# release 1.0's in flow/rxbb_lp
BLOCK     ?= $(DESIGN)
BUILD     ?= build/$(DESIGN)
APPROVED  ?= build/approved
PYTHON    ?= python3

export DESIGN
export PDK_ROOT     ?= /opt/pdk
export BUILD_DIR    := $(BUILD)
export APPROVED_DIR := $(APPROVED)
# Yosys's abc can hang with a long TMPDIR
export TMPDIR       := /tmp

OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS     := yosys -q -l
AUDIT     := $(PYTHON) scripts/audit_cells.py --approved $(APPROVED)/approved.txt --macro 'RM_IHPSG13_*'

.DELETE_ON_ERROR:
.PHONY: eco-sources eco-frozen signoff-eco-function ci-function ci-layout all approved synth floorplan scan pdn place stitch cts groute route eco fill gds views audit audit-selftest check ci-flow check-floorplan \
	check-floorplan-selftest signoff-function signoff-early ci signoff clean FORCE

all: place

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL := \
	rtl/clock_gate.sv \
	rtl/reset_sync.sv \
	rtl/ram_2p_256x32.sv \
	rtl/ram_1p_256x64.sv \
	rtl/ram_1p_512x64.sv \
	rtl/ram_1p_256x48.sv \
	rtl/axi_lite_slave.sv \
	rtl/register_file.sv \
	rtl/memory_bridge.sv \
	rtl/receive_sequencer.sv \
	rtl/profile_bank_adder.sv \
	rtl/profile_accumulator.sv \
	rtl/timing_loop.sv \
	rtl/correlator_lane.sv \
	rtl/correlator_column_buffer.sv \
	rtl/correlator_schedule.sv \
	rtl/correlator_control.sv \
	rtl/correlator_bank.sv \
	rtl/first_path.sv \
	rtl/slicer.sv \
	rtl/responder.sv \
	rtl/report_stream.sv \
	rtl/rxbb.sv

SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
export SDC_FUNC SDC_SHIFT

KIT_LIBS  := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib)
BLOCK_SETUP := $(if $(filter-out $(DESIGN),$(BLOCK)),flow/$(BLOCK)/setup.tcl)
FLOW_LIB  := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl $(BLOCK_SETUP)
YOSYS_VERSION    := $(shell yosys -V 2>&1 | head -1)
OPENROAD_VERSION := openroad $(shell openroad -version 2>&1 | head -1) threads=$(THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp lists the checksums of a stage's inputs, and the tool settings
# given as its argument, and is rewritten only when they change, so a stage
# reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; md5sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage's script in OpenROAD and audits the database it saved
define openroad_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "[$(DESIGN)] $(basename $(@F))"
	@start=$$(date +%s); \
	DESIGN=$(BLOCK) $(OPENROAD) -log $(BUILD)/logs/$(basename $(@F)).log flow/scripts/$(1).tcl \
	    > $(BUILD)/logs/$(basename $(@F)).out 2>&1 || { tail -20 $(BUILD)/logs/$(basename $(@F)).out; exit 1; }; \
	echo "[$(DESIGN)] $(basename $(@F)) done in $$(( $$(date +%s) - start )) s"
	@$(AUDIT) $@ > $(BUILD)/reports/audit_$(basename $(@F)).txt || \
	    { cat $(BUILD)/reports/audit_$(basename $(@F)).txt; exit 1; }
endef

# ----------------------------------------------------------------------------
# Approved cell list
# ----------------------------------------------------------------------------

approved: $(APPROVED)/approved.txt

$(APPROVED)/approved.stamp: scripts/approved_cells.py $(KIT_LIBS) FORCE
	$(call stamp)

$(APPROVED)/approved.txt $(APPROVED)/removed.txt &: $(APPROVED)/approved.stamp
	$(PYTHON) scripts/approved_cells.py --out $(APPROVED) > $(APPROVED)/approved.log
	@head -1 $(APPROVED)/approved.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: flow/scripts/synth.tcl flow/$(DESIGN)/setup.tcl $(BLOCK_SETUP) $(RTL) $(APPROVED)/removed.txt FORCE
	$(call stamp,$(YOSYS_VERSION))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "[$(DESIGN)] 1_synth"
	@start=$$(date +%s); \
	DESIGN=$(BLOCK) RTL_FILES="$(RTL)" $(YOSYS) $(BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl \
	    > $(BUILD)/logs/1_synth.out 2>&1 || { tail -20 $(BUILD)/logs/1_synth.out; exit 1; }; \
	echo "[$(DESIGN)] 1_synth done in $$(( $$(date +%s) - start )) s"
	@$(AUDIT) $@ > $(BUILD)/reports/audit_1_synth.txt || { cat $(BUILD)/reports/audit_1_synth.txt; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and placement
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/3_scan.odb
pdn:       $(BUILD)/4_pdn.odb
place:     $(BUILD)/5_place.odb

# Release 1.2 places its pins from release 1.1's with its own copy of the
# stage (FLOORPLAN_SCRIPT=floorplan_lp, which reads FLOORPLAN_INPUTS)
FLOORPLAN_SCRIPT ?= floorplan
FLOORPLAN_INPUTS ?=

$(BUILD)/2_floorplan.stamp: $(sort flow/scripts/floorplan.tcl flow/scripts/$(FLOORPLAN_SCRIPT).tcl) flow/$(DESIGN)/floorplan.tcl \
		$(FLOORPLAN_INPUTS) $(FLOW_LIB) $(BUILD)/1_synth.v $(APPROVED)/removed.txt FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call openroad_stage,$(FLOORPLAN_SCRIPT))

# Scan flops replace plain flops before the grid exists: scan_replace
# crashes on this kit once the power grid is built.
$(BUILD)/3_scan.stamp: flow/scripts/scan.tcl $(FLOW_LIB) $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.stamp
	$(call openroad_stage,scan)

$(BUILD)/4_pdn.stamp: flow/scripts/pdn.tcl $(FLOW_LIB) $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.stamp
	$(call openroad_stage,pdn)

# Release 1.2 places on fixed pins with its own copy of the stage
# (PLACE_SCRIPT=place_lp)
PLACE_SCRIPT ?= place
# Release 1.3 places spare cells from files of its own (PLACE_INPUTS)
PLACE_INPUTS ?=

$(BUILD)/5_place.stamp: flow/scripts/$(PLACE_SCRIPT).tcl $(PLACE_INPUTS) flow/$(DESIGN)/place.tcl flow/$(DESIGN)/channels.tcl \
		flow/$(DESIGN)/regions.tcl flow/scripts/layout_image.py $(FLOW_LIB) $(SDC_FUNC) $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(OPENROAD_VERSION) regions=$(PLACE_REGIONS))

$(BUILD)/5_place.odb: $(BUILD)/5_place.stamp
	$(call openroad_stage,$(PLACE_SCRIPT))
	@cat $(BUILD)/reports/place_summary.txt
	@klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(BUILD)/5_place.def \
	    -rd png_file=$(BUILD)/reports/5_place.png > $(BUILD)/logs/5_place_image.log 2>&1 || \
	    { tail $(BUILD)/logs/5_place_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan stitching, clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------

stitch: $(BUILD)/6_stitch.odb

$(BUILD)/6_stitch.stamp: flow/scripts/stitch.tcl flow/scripts/chains.tcl flow/$(DESIGN)/stitch.tcl flow/$(DESIGN)/channels.tcl $(FLOW_LIB) $(SDC_FUNC) $(BUILD)/5_place.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.stamp
	$(call openroad_stage,stitch)
	@cat $(BUILD)/reports/stitch_summary.txt

cts:   $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route: $(BUILD)/8_route.odb
eco:   $(BUILD)/8_eco.odb
fill:  $(BUILD)/final.odb
gds:   $(BUILD)/final.gds

# Release 1.2 adds leaf buffers and port register alignment with its own
# copy of the stage (CTS_SCRIPT=cts_lp, which reads CTS_INPUTS)
CTS_SCRIPT ?= cts
CTS_INPUTS ?=

$(BUILD)/7_cts.stamp: flow/scripts/$(CTS_SCRIPT).tcl $(CTS_INPUTS) flow/scripts/clocks.tcl flow/scripts/chains.tcl flow/$(DESIGN)/stitch.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/channels.tcl $(FLOW_LIB) $(SDC_FUNC) \
		$(BUILD)/6_stitch.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.stamp
	$(call openroad_stage,$(CTS_SCRIPT))
	@cat $(BUILD)/reports/cts_summary.txt

$(BUILD)/8_groute.stamp: flow/scripts/groute.tcl $(FLOW_LIB) $(SDC_FUNC) $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/8_groute.odb: $(BUILD)/8_groute.stamp
	$(call openroad_stage,groute)
	@cat $(BUILD)/reports/groute_summary.txt

$(BUILD)/8_route.stamp: flow/scripts/route.tcl flow/scripts/layout_image.py $(FLOW_LIB) $(SDC_FUNC) \
		$(BUILD)/8_groute.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/8_route.odb: $(BUILD)/8_route.stamp
	$(call openroad_stage,route)
	@cat $(BUILD)/reports/route_summary.txt
	@klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(BUILD)/8_route.def \
	    -rd png_file=$(BUILD)/reports/8_route.png > $(BUILD)/logs/8_route_image.log 2>&1 || \
	    { tail $(BUILD)/logs/8_route_image.log; exit 1; }

# Release 1.2 repairs with its own copy of the stage (ECO_SCRIPT=eco_lp)
ECO_SCRIPT ?= eco

$(BUILD)/8_eco.stamp: flow/scripts/$(ECO_SCRIPT).tcl flow/scripts/eco_report.tcl flow/scripts/clocks.tcl $(FLOW_LIB) $(SDC_FUNC) \
		$(BUILD)/8_route.odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

# The routed result is extracted and reported in a session of its own
$(BUILD)/8_eco.odb: $(BUILD)/8_eco.stamp
	$(call openroad_stage,$(ECO_SCRIPT))
	@$(OPENROAD) -log $(BUILD)/logs/8_eco_report.log flow/scripts/eco_report.tcl \
	    > $(BUILD)/logs/8_eco_report.out 2>&1 || { tail -20 $(BUILD)/logs/8_eco_report.out; exit 1; }
	@cat $(BUILD)/reports/eco_summary.txt

# Release 1.2 fills its sized stage (FILL_SCRIPT=fill_lp FILL_INPUT=8_size)
FILL_SCRIPT ?= fill
FILL_INPUT  ?= 8_eco

$(BUILD)/9_fill.stamp: flow/scripts/$(FILL_SCRIPT).tcl $(FLOW_LIB) $(BUILD)/$(FILL_INPUT).odb FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/9_fill.odb: $(BUILD)/9_fill.stamp
	$(call openroad_stage,$(FILL_SCRIPT))
	@cat $(BUILD)/reports/fill_summary.txt

$(BUILD)/final.odb: $(BUILD)/9_fill.odb
	cp $< $@

$(BUILD)/final.def: $(BUILD)/9_fill.odb ;
$(BUILD)/final.v: $(BUILD)/9_fill.odb ;

# The kit's cell layouts replace the LEF abstracts in the stream
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_*_c2_bm_bist.gds)

$(BUILD)/final.gds.stamp: flow/scripts/stream.py $(BUILD)/final.def $(KIT_GDS) FORCE
	$(call stamp,$(shell klayout -v))

$(BUILD)/final.gds: $(BUILD)/final.gds.stamp
	@echo "[$(DESIGN)] final.gds"
	@klayout -zz -r flow/scripts/stream.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.tmp.gds \
	    -rd top=$(DESIGN) > $(BUILD)/logs/final_gds.log 2>&1 || { tail $(BUILD)/logs/final_gds.log; exit 1; }
	@mv $(BUILD)/final.tmp.gds $@
	@grep '^stream' $(BUILD)/logs/final_gds.log
	@klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(BUILD)/final.def \
	    -rd png_file=$(BUILD)/reports/final.png > $(BUILD)/logs/final_image.log 2>&1 || \
	    { tail $(BUILD)/logs/final_image.log; exit 1; }
	@$(AUDIT) --top $(DESIGN) $@ > $(BUILD)/reports/audit_final_gds.txt || \
	    { cat $(BUILD)/reports/audit_final_gds.txt; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk

# ----------------------------------------------------------------------------
# Cell-list audit
# ----------------------------------------------------------------------------

audit: $(APPROVED)/approved.txt
	@found=0; status=0; for file in $(BUILD)/1_synth.v $(BUILD)/2_floorplan.odb $(BUILD)/3_scan.odb \
	        $(BUILD)/4_pdn.odb $(BUILD)/5_place.odb $(BUILD)/6_stitch.odb $(BUILD)/7_cts.odb \
	        $(BUILD)/8_groute.odb $(BUILD)/8_route.odb $(BUILD)/8_eco.odb $(BUILD)/8_size.odb $(BUILD)/9_fill.odb $(BUILD)/final.gds; do \
	    [ -f $$file ] || continue; found=1; \
	    $(AUDIT) $$file > $(BUILD)/reports/audit.txt 2>&1 || status=1; \
	    grep -E '^audit |UNLISTED' $(BUILD)/reports/audit.txt; \
	done; \
	[ $$found = 1 ] || { echo "audit: nothing built to audit"; exit 1; }; exit $$status

# Passes only when the audit rejects a netlist known to hold removed cells
audit-selftest: $(APPROVED)/approved.txt
	@mkdir -p $(BUILD)/reports
	@$(AUDIT) tests/cases/audit_bad_netlist.v > $(BUILD)/reports/audit_selftest.txt; status=$$?; \
	cat $(BUILD)/reports/audit_selftest.txt; \
	if [ $$status -eq 1 ] && grep -q 'sg13g2_a21o_1 .*UNLISTED' $(BUILD)/reports/audit_selftest.txt \
	        && grep -q 'sg13g2_a221oi_1 .*UNLISTED' $(BUILD)/reports/audit_selftest.txt; then \
	    echo "audit-selftest: PASS, the audit rejected the bad netlist"; \
	else \
	    echo "audit-selftest: FAIL, the audit exited $$status on a netlist with removed cells"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------

# The released RTL, bench and model are locked, so release 1.1 patches a copy
# of them under build/ and names the copy in a design file of its own.
ECO_SRC     := build/eco_src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch

$(ECO_SRC).stamp: scripts/eco_sources.py $(ECO_PATCHES) eco/rtl_files.txt eco/bench_runs.txt $(RTL) $(wildcard tb/*.sv model/*.py) \
		design.json FORCE
	$(call stamp)

$(ECO_SRC)/design.json: $(ECO_SRC).stamp
	@$(PYTHON) scripts/eco_sources.py --out $(ECO_SRC) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	    --rtl-list eco/rtl_files.txt --data eco/cases --bench-runs eco/bench_runs.txt

eco-sources: $(ECO_SRC)/design.json

include flow/eco.mk
include flow/lp.mk
include flow/spare.mk
include flow/rst.mk

# The frozen placement's exceptions are the released cells that the ECO
# removed or moved, taken from the two final DEFs. The output is committed,
# so that the sign-off configuration stands without a build.
eco-frozen: $(ECO_DIR)/final.def
	@$(PYTHON) scripts/eco_frozen.py --start $(BUILD)/final.def --final $(ECO_DIR)/final.def \
	    --start-odb $(BUILD)/final.odb --physical 'sg13g2_fill_*' --physical 'sg13g2_decap_*' \
	    --physical 'sg13g2_antennanp' \
	    --out signoff/$(DESIGN)_eco_frozen.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: $(BUILD)/5_place.odb
	@status=0; for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	        $(OPENROAD) -log $(BUILD)/logs/check_$$mode.log flow/scripts/check.tcl \
	        > $(BUILD)/logs/check_$$mode.out 2>&1 || status=1; \
	    grep -E '^check|^  |^Error' $(BUILD)/logs/check_$$mode.out | head -40; \
	done; exit $$status

ci-flow: audit-selftest place check audit

# Floorplan and scan targets on the placed design, and the check's own
# failure on a deliberately broken copy
check-floorplan: $(BUILD)/5_place.odb
	@mkdir -p $(BUILD)/logs
	@CHECK_ODB=$(BUILD)/5_place.odb $(OPENROAD) checks/floorplan_check.tcl \
	    > $(BUILD)/logs/floorplan_check.log 2>&1; status=$$?; \
	grep -E '^(ok|MISS|FLOORPLAN)' $(BUILD)/logs/floorplan_check.log; exit $$status

check-floorplan-selftest: $(BUILD)/5_place.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/checks
	@CHECK_ODB=$(BUILD)/5_place.odb CHECK_BAD_ODB=$(BUILD)/checks/bad_floorplan.odb \
	    $(OPENROAD) checks/floorplan_bad.tcl > $(BUILD)/logs/floorplan_bad.log 2>&1 || \
	    { tail $(BUILD)/logs/floorplan_bad.log; exit 1; }
	@CHECK_ODB=$(BUILD)/checks/bad_floorplan.odb $(OPENROAD) checks/floorplan_check.tcl \
	    > $(BUILD)/logs/floorplan_selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'MISS  u_code_table orientation' $(BUILD)/logs/floorplan_selftest.log \
	        && grep -q 'MISS  port dec_valid is not on the east edge' $(BUILD)/logs/floorplan_selftest.log; then \
	    echo "check-floorplan-selftest: PASS, the check rejected the broken floorplan"; \
	else \
	    echo "check-floorplan-selftest: FAIL, the check exited $$status on a broken floorplan"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

signoff-early: $(BUILD)/5_place.odb
	$(SIGNOFF) --early $(BUILD)/5_place.odb --out build/signoff/ci-early

SIGNOFF_ECO := signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS)

signoff-eco-function: $(ECO_SRC)/design.json
	$(SIGNOFF_ECO) --only design,bench,coverage,mutants --out build/signoff/ci-eco-function

# The test command of the README, run by .ci/run. The function checks of
# release 1.0's RTL, release 1.1's patched copy and the released RTL
# (release 1.4's) run beside the flow through placement, each lane in turn.
CI_FUNCTION := signoff-function signoff-eco-function signoff-rst-function check-loop check-loop-selftest
CI_LAYOUT   := ci-flow signoff-early check-floorplan check-floorplan-selftest signoff-rst-early

ci:
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	@$(MAKE) --no-print-directory -j1 $(CI_FUNCTION)

ci-layout:
	@$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

include flow/checks.mk
include tests/loop.mk

# One release per run: make signoff signs off the newest release, and
# RELEASE=1.0, 1.1, 1.2 or 1.3 an earlier one. Each builds only what it
# needs (release 1.1 starts from release 1.0's final database, not its GDS
# or views, releases 1.2 and 1.3 build their own stages from release 1.2's
# patched RTL, and release 1.4 from that RTL with the reset patch), then
# runs the sign-off command beside the project's own checks
# (make -k -j2): the command reads only the GDS, database and netlist, so
# the views and checks need not wait for it. A failure does not stop the
# other checks, and the target fails at the end. RECORD=--record renews
# runs/signoff.csv.
RELEASE     ?= 1.4
RECORD      ?=
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS  := audit audit-selftest check-layout check-layout-selftest check-scan check-scan-selftest \
	check-reset check-reset-selftest check-skew check-skew-selftest check-views check-views-selftest

SIGNOFF_ECO_OUT ?= build/signoff/eco
ECO_OWN_CHECKS  := eco-audit eco-checks eco-check-views

RELEASES := 1.0 1.1 1.2 1.3 1.4
ifeq ($(filter $(RELEASE),$(RELEASES)),)
$(error RELEASE=$(RELEASE) is not one of $(RELEASES))
endif

.PHONY: signoff-1.0 signoff-1.1 signoff-1.0-command signoff-1.0-own signoff-1.1-command signoff-1.1-own

signoff: signoff-$(RELEASE)

# Runs the make targets named in $(1) in turn, each to its end, and fails
# at the end if any failed
define own_checks
	@status=0; for target in $(1); do \
	    echo "[$(DESIGN) $(2)] $$target"; \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "[$(DESIGN) $(2)] $$target FAILED"; }; \
	done; \
	if [ $$status = 0 ]; then echo "[$(DESIGN) $(2)] own checks PASS"; else echo "[$(DESIGN) $(2)] own checks FAILED"; fi; \
	exit $$status
endef

signoff-1.0: gds
	@$(MAKE) --no-print-directory -k -j2 signoff-1.0-command signoff-1.0-own

signoff-1.0-command: gds
	$(SIGNOFF) $(RECORD) --out $(SIGNOFF_OUT)

signoff-1.0-own: gds
	@$(MAKE) --no-print-directory views
	$(call own_checks,$(OWN_CHECKS),1.0)

# The ECO reads release 1.0's final database and netlists without making
# them, so they are built first. The netlist proof runs beside the ECO's
# route (-j2).
signoff-1.1:
	@$(MAKE) --no-print-directory $(ECO_RELEASED) $(BUILD)/final.def
	@$(MAKE) --no-print-directory -j2 eco-release $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory -k -j2 signoff-1.1-command signoff-1.1-own

signoff-1.1-command: eco-release $(ECO_SRC)/design.json
	$(SIGNOFF_ECO) $(RECORD) --out $(SIGNOFF_ECO_OUT)

signoff-1.1-own: eco-release
	@$(MAKE) --no-print-directory eco-views
	$(call own_checks,$(ECO_OWN_CHECKS),1.1)

clean:
	rm -rf $(BUILD) $(APPROVED)

FORCE:
