# Simulator command lines of the project's own checks (tb/checks.mk). SIM is
# set in tools/tools.mk.

# $(call sim_command,FILE_LIST,TOPS,OPTIONS)
sim_command = $(SIM) -f $(1) $(foreach top,$(2),--top $(top)) $(3)

# gate netlists on the kit's cell models at zero delay
SIM_GATE_OPTIONS := -nospecify

# every instance of MODULE from a random two-state start: $(call sim_random_start,SEED,MODULE)
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
