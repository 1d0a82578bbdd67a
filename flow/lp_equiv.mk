# ============================================================================
# lp_equiv.mk
# Equivalence of release 1.2 to release 1.1 per module
# ============================================================================

# Each .sby proves one module changed by the power patch equal to release
# 1.1's from reset, in every output and every register of both, by
# k-induction, and shows in its check task that the same miter fails when
# one gate of the revised copy drops a load. sby exits 0 only when the proof
# passes and the check fails, so a time-out or an undecided proof fails the
# target. Scan enable and scan mode are held at 0.
#
# The sources are regenerated first unless LP_EQUIV_SOURCES is set empty,
# which leaves build/eco_src and build/lp_src as they stand.
LP_EQUIV_OUT     ?= build/lp_equiv
LP_EQUIV_JOBS    ?= 4
LP_EQUIV_SOURCES ?= $(ECO_SRC)/design.json $(LP_SRC)/design.json
LP_EQUIV         := $(basename $(notdir $(wildcard lp/formal/equiv_*.sby)))

.PHONY: lp-equivalence
lp-equivalence: $(LP_EQUIV_SOURCES)
	@mkdir -p $(LP_EQUIV_OUT)
	@$(PYTHON) lp/formal/equivalence.py $(LP_EQUIV_OUT)
	@status=0; for proof in $(LP_EQUIV); do \
	    LP_EQUIV_DIR=$(abspath $(LP_EQUIV_OUT)) sby -j $(LP_EQUIV_JOBS) -f --prefix $(LP_EQUIV_OUT)/run_$$proof \
	        lp/formal/$$proof.sby > $(LP_EQUIV_OUT)/$$proof.log 2>&1 || status=1; \
	    proof_status=$$(cat $(LP_EQUIV_OUT)/run_$${proof}_proof/status 2>/dev/null || echo ERROR); \
	    check_status=$$(cat $(LP_EQUIV_OUT)/run_$${proof}_check/status 2>/dev/null || echo ERROR); \
	    if [ "$${proof_status%% *}" = PASS ] && [ "$${check_status%% *}" = FAIL ]; then \
	        echo "lp-equivalence: $$proof PASS (proof $${proof_status%% *}, check $${check_status%% *})"; \
	    else \
	        status=1; \
	        echo "lp-equivalence: $$proof FAIL (proof $${proof_status%% *}, check $${check_status%% *}, $(LP_EQUIV_OUT)/$$proof.log)"; \
	    fi; \
	done; exit $$status
