# simulator commands of the project's own test scripts
POPPY ?= poppy
TESTS_THREADS ?= 2

# $(SIM) takes the files, then $(SIM_TOP) NAME, $(SIM_SEED) N and $(SIM_INCLUDE)DIR.
# Netlists run with the kit's cell models and no timing.
SIM = $(POPPY) sim --threads $(TESTS_THREADS) --build-threads $(TESTS_THREADS) --timescale 1ns/1ps -nospecify
SIM_TOP = --top
SIM_SEED = --seed
SIM_INCLUDE = +incdir+
SIM_FILES = -f
