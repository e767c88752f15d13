# Commands of the simulator and the equivalence checker. The project's own
# checks in scripts/checks.mk name only the step.

SIM_VERSION_CMD   = poppy --version
EQUIV_VERSION_CMD = eqcheck --version

# Each check runs on four CPUs of its own, away from the layout runs' sets.
CHECK_CPUS    ?= 11-14
CHECK_THREADS ?= 4

# simulation: four states, cell models without their timing checks
SIM_RUN = taskset -c $(CHECK_CPUS) poppy sim -nospecify --timescale 1ps/1ps --threads $(CHECK_THREADS)
SIM_LIBRARY = $(foreach file,$(1),-v $(file))
# every register and memory bit of the named module starts at 0
SIM_ZERO_START = --two-state=0 --two-state-module $(1)
sim_sources = -f $(1) --top $(2)
sim_sources_beside = -F $(1) --top $(2)

empty :=
space := $(empty) $(empty)
comma := ,

# equivalence: the reference is the RTL as written, the job file is filled in
# from the level's template in tools/eqcheck
EQUIV_BUDGET_S ?= 540
EQUIV_REF = taskset -c $(CHECK_CPUS) gatesyn ref --threads $(CHECK_THREADS)
equiv_ref_options = $(foreach lib,$(1),--lib $(lib)) $(foreach box,$(2),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port))
EQUIV_RUN = taskset -c $(CHECK_CPUS) eqcheck --config
equiv_summary = grep -v "search is at work" $(1) | grep -E "Verdict|diagnosis" | cut -c1-300 | head -8
equiv_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(2)))|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
  -e 's|@THREADS@|$(CHECK_THREADS)|' tools/eqcheck/$(1).yaml
