# ============================================================================
# spare_reach.mk
# Metal-only spare cell trial on release 1.3
# ============================================================================

# A trial, never released. Four nets of release 1.3's final database are
# taken through spare inverter pairs and routed again in the metal layers
# alone, in a copy of the database in a folder of its own. The release
# folder is only read, and nothing here builds it.
REACH_BUILD       ?= build/$(DESIGN)_spare_reach
REACH_SPEF        ?= $(SPARE_BUILD)/8_size
REACH_SIGNOFF_OUT ?= build/signoff/spare-reach

.PHONY: spare-reach-trial spare-reach-signoff

spare-reach-trial:
	@for file in $(SPARE_BUILD)/final.odb $(REACH_SPEF)_slow.spef $(REACH_SPEF)_fast.spef; do \
	    [ -f $$file ] || { echo "spare-reach-trial: $$file is missing (make spare-release)"; exit 1; }; \
	done
	@mkdir -p $(REACH_BUILD)/logs $(REACH_BUILD)/reports
	@cp $(SPARE_BUILD)/final.odb $(REACH_BUILD)/start.odb
	@echo "[$(DESIGN)] reach trial"
	@start=$$(date +%s); \
	DESIGN=$(DESIGN)_spare BUILD_DIR=$(REACH_BUILD) REACH_ODB=$(REACH_BUILD)/start.odb REACH_SPEF=$(REACH_SPEF) \
	    $(OPENROAD) -log $(REACH_BUILD)/logs/reach_trial.log flow/scripts/reach_trial.tcl \
	    > $(REACH_BUILD)/logs/reach_trial.out 2>&1 || { tail -20 $(REACH_BUILD)/logs/reach_trial.out; exit 1; }; \
	echo "[$(DESIGN)] reach trial done in $$(( $$(date +%s) - start )) s"
	@klayout -zz -r flow/scripts/stream.py -rd def_file=$(REACH_BUILD)/final.def -rd gds_file=$(REACH_BUILD)/final.tmp.gds \
	    -rd top=$(DESIGN) > $(REACH_BUILD)/logs/final_gds.log 2>&1 || { tail $(REACH_BUILD)/logs/final_gds.log; exit 1; }
	@mv $(REACH_BUILD)/final.tmp.gds $(REACH_BUILD)/final.gds
	@grep '^stream' $(REACH_BUILD)/logs/final_gds.log
	@cat $(REACH_BUILD)/reports/reach_changes.txt

# Only the checks of a metal-only change: the frozen base layers against
# release 1.3's final database, equivalence with its synthesis, DRC and LVS
spare-reach-signoff:
	signoff run signoff/$(DESIGN)_spare_reach.toml --only frozen,equiv,drc,lvs -j $(THREADS) \
	    -D trial=$(REACH_BUILD) --out $(REACH_SIGNOFF_OUT)
