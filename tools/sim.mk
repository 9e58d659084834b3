# Simulator commands

GATE_SIM_THREADS ?= 4
GATE_SIM_TIMEOUT ?= 1800

# Gate netlists start from X with the kit's cell models and their specify blocks
# off, since the models carry zero delays and timing checks only. The command
# takes "-f FILES --top BENCH PLUSARGS" and exits 1 on an $error.
GATE_SIM_RUN := poppy sim -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) --seed 1

# Random start states of the register run. A start takes one thread, so that
# starts run side by side, and the check fills in {seed} and {module}. The
# random part runs without delays, since neither the RTL nor the kit's models
# carry any. A netlist then runs about five times faster, and the logs were
# the same with and without it (RTL seeds 1 to 60, netlist seeds 2 to 8 of
# release 1.4). The simulator exits 0 on a failed bench and may print warnings
# after the bench's last line, so the check passes over lines that hold
# RANDOM_START_WARNING.
RANDOM_START_TIMEOUT ?= 300
RANDOM_START_SIM := poppy sim --threads 1 --build-threads 1 --seed 1
RANDOM_START_GATE_SIM := poppy sim -nospecify --threads 1 --build-threads 1 --seed 1
RANDOM_START_OPTIONS := --two-state=random:{seed} --two-state-module {module} --two-state-untimed
RANDOM_START_WARNING := : warning:
