# Simulator commands

GATE_SIM_THREADS ?= 4
GATE_SIM_TIMEOUT ?= 1800

# Gate netlists start from X with the kit's cell models and their specify blocks
# off, since the models carry zero delays and timing checks only. The command
# takes "-f FILES --top BENCH PLUSARGS" and exits 1 on an $error.
GATE_SIM_RUN := poppy sim -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) --seed 1
