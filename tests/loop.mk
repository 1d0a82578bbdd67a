# ============================================================================
# loop.mk
# Timing loop unit testbench and its self-test
# ============================================================================

# A self-test passes only when the bench rejects the timing loop with the
# former t0 timing.

LOOP_DIR        ?= $(or $(BUILD),build)/loop
LOOP_JOBS       ?= 4
LOOP_TIMEOUT    ?= 20
LOOP_BENCH      := tests/timing_loop_tb.sv
LOOP_FAULT      := tests/faults/loop_former_t0.patch
LOOP_VERILATOR  := verilator --binary --timing -j $(LOOP_JOBS) --top-module timing_loop_tb -o timing_loop_tb

.PHONY: check-loop check-loop-selftest

# ----------------------------------------------------------------------------
# Bench on the released RTL
# ----------------------------------------------------------------------------

# The simulator prints its own $finish line, so the verdict is printed from
# a final block and read from the last line of the log.
check-loop:
	@rm -rf $(LOOP_DIR)/bench && mkdir -p $(LOOP_DIR)/bench
	@$(LOOP_VERILATOR) -Mdir $(LOOP_DIR)/bench/obj $(LOOP_BENCH) rtl/timing_loop.sv \
	    > $(LOOP_DIR)/bench/build.log 2>&1 || \
	    { tail -20 $(LOOP_DIR)/bench/build.log; echo "check-loop: FAIL, the bench did not build"; exit 1; }
	@timeout $(LOOP_TIMEOUT) $(LOOP_DIR)/bench/obj/timing_loop_tb +verilator+quiet \
	    > $(LOOP_DIR)/bench/bench.log 2>&1; status=$$?; \
	grep -v '^- ' $(LOOP_DIR)/bench/bench.log; \
	if [ "$$(tail -1 $(LOOP_DIR)/bench/bench.log)" = "BENCH PASS" ]; then \
	    echo "check-loop: PASS"; \
	else \
	    echo "check-loop: FAIL, the bench exited $$status without BENCH PASS"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Self-test on a patched copy
# ----------------------------------------------------------------------------

check-loop-selftest:
	@rm -rf $(LOOP_DIR)/selftest && mkdir -p $(LOOP_DIR)/selftest/rtl
	@cp rtl/timing_loop.sv $(LOOP_DIR)/selftest/rtl/
	@patch -p1 --quiet -d $(LOOP_DIR)/selftest < $(LOOP_FAULT) || \
	    { echo "check-loop-selftest: FAIL, $(LOOP_FAULT) does not apply"; exit 1; }
	@$(LOOP_VERILATOR) -Mdir $(LOOP_DIR)/selftest/obj $(LOOP_BENCH) $(LOOP_DIR)/selftest/rtl/timing_loop.sv \
	    > $(LOOP_DIR)/selftest/build.log 2>&1 || \
	    { tail -20 $(LOOP_DIR)/selftest/build.log; echo "check-loop-selftest: FAIL, the bench did not build"; exit 1; }
	@timeout $(LOOP_TIMEOUT) $(LOOP_DIR)/selftest/obj/timing_loop_tb +verilator+quiet \
	    > $(LOOP_DIR)/selftest/bench.log 2>&1; status=$$?; \
	last=$$(tail -1 $(LOOP_DIR)/selftest/bench.log); echo "$$last"; \
	case "$$last" in \
	    "BENCH FAIL"*) echo "check-loop-selftest: PASS, the bench rejected the former t0 timing";; \
	    *) echo "check-loop-selftest: FAIL, the bench exited $$status on the former t0 timing"; exit 1;; \
	esac
