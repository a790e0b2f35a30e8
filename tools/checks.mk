# Simulator commands of the project's own checks (scripts/checks.mk)

POPPY ?= poppy
SIM_THREADS ?= 4

# Compile and run at once, in four states.
# $(1): file list (paths relative to it), $(2): top, $(3): seed, $(4): more options
simulate = $(POPPY) sim -F $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)

# Gate-level runs take no delays and start from an unknown state
SIM_NETLIST_OPTIONS = -nospecify

# $(1): folder of included files
sim_include = +incdir+$(1)

# $(1): folder searched for modules that the file list leaves out
sim_library = -y $(1) +libext+.sv

# Activity of a scope between two times in simulation ticks (ps here),
# written as SAIF at the end. The run stops at the end of the window and
# Poppy then exits with 1, so the status is not judged here. The caller
# checks instead that the file covers the whole window.
# $(1): file list, $(2): top, $(3): seed, $(4): more options, $(5): SAIF,
# $(6): scope, $(7): start, $(8): end, $(9): log
simulate_window = $(call simulate,$(1),$(2),$(3),$(4)) --activity $(5) --activity-scope $(6) \
  --activity-from $(7) -timeout $(8) > $(9) 2>&1 || true

# The same, with the file list's paths relative to the project's root
simulate_root = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)
