# simulator commands of the project's own test scripts
POPPY ?= poppy
TESTS_THREADS ?= 2

# $(SIM) takes the files, then $(SIM_TOP) NAME, $(SIM_SEED) N and $(SIM_INCLUDE)DIR.
# Netlists run with the kit's cell models and no timing.
SIM_COMMAND = $(POPPY) sim --threads $(TESTS_THREADS) --build-threads $(TESTS_THREADS) --timescale 1ns/1ps -nospecify
SIM = $(SIM_COMMAND)
SIM_TOP = --top
SIM_SEED = --seed
SIM_INCLUDE = +incdir+
SIM_FILES = -f

# The power cut forces the output and the notifier of every slice flip-flop,
# and with that many targets the optimizer stalls for minutes on single time
# steps of the netlists (known fault 799). The power cut runs with it off.
POWER_CUT_SIM = env POPPY_OPT=0 $(SIM_COMMAND)
