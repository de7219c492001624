# How the project's own checks call the simulator and the timer

CHECKS_TOOLS := 1

# The simulator runs the scan shift and four-state testbenches in four states.
# Netlists run with the kit's cell models and without timing.
CHECK_SIM = poppy sim --threads $(THREADS) --seed 1
CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify
CHECK_SIM_INCLUDE = +incdir+
CHECK_SIM_TOP = --top
CHECK_SIM_LIBRARY = -v

# OpenROAD times the clock tree. laypnr reduces every net to its total load when
# it reads a SPEF, so the slew that the wire adds at the far pins of a clock net
# is lost: on a small routed block it gave 32.9 ps at a register clock pin where
# OpenROAD gave 43.8 ps from the same SPEF, and 170 ps of insertion against 191.
CHECK_TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit
