# ============================================================================
# checks_tools.mk
# Simulator commands of the project's own checks
# ============================================================================

# $(call simulation_tops,MODULE...)
simulation_tops = $(foreach module,$(1),--top $(module))

# RTL in four states, every register unknown at the start
RTL_SIMULATE = $(SIMULATE) --threads $(CHECK_THREADS)

# Netlists run on the kit's cell models with their timing checks off.
NETLIST_SIMULATE = $(SIMULATE) --threads $(CHECK_THREADS) -nospecify

# The workload starts the netlist from random two-state values, as the
# sign-off's netlist runs do, because its data registers have no reset.
NETLIST_SIMULATE_RANDOM = $(NETLIST_SIMULATE) --two-state=random:$(SEED) --two-state-module ifu

# $(call simulation_define,NAME=VALUE): a text macro for the sources
simulation_define = -D $(1)
