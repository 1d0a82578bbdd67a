# ============================================================================
# placed_power.mk
# Own power estimate of release 1.2 before routing
# ============================================================================

# The workload run is simulated on the stage's netlist and its activity read
# with placement-estimated parasitics (checks/placed_power.py), e.g. make
# lp-placed-power STAGE=5_place. The simulation is kept in the work folder
# and run again only when its inputs change.
STAGE              ?= 7_cts
PLACED_POWER_DIR   ?= $(LP_BUILD)/placed_power
PLACED_POWER_WORK   = $(PLACED_POWER_DIR)/$(STAGE)
# Four threads at most, as for the own checks, whatever THREADS the flow runs
# with, because the simulation build shares the machine with long runs
PLACED_POWER_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
PLACED_POWER = $(PYTHON) checks/placed_power.py --odb $(LP_BUILD)/$(STAGE).odb --design $(LP_SRC)/design.json \
	--block $(DESIGN)_lp --work $(PLACED_POWER_WORK) --threads $(PLACED_POWER_THREADS)

.PHONY: lp-placed-power lp-placed-power-selftest

lp-placed-power: $(LP_SRC)/design.json
	@$(LP_MAKE) $(LP_BUILD)/$(STAGE).odb
	@mkdir -p $(PLACED_POWER_WORK)
	@$(PLACED_POWER) > $(PLACED_POWER_WORK)/placed_power.log 2>&1; status=$$?; \
	cat $(PLACED_POWER_WORK)/placed_power.log; exit $$status

# Passes only when the estimate rejects a truncated copy of the stage's
# activity and a copy without the flops' scopes
lp-placed-power-selftest: lp-placed-power
	@$(PLACED_POWER) --selftest > $(PLACED_POWER_WORK)/selftest.log 2>&1; status=$$?; \
	cat $(PLACED_POWER_WORK)/selftest.log; exit $$status
