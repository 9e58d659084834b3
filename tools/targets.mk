# Simulator for the latency testbench

# $(call latency_simulation,FILE_LIST): pur_latency_tb on the RTL, one thread.
# The SRAM models' timing checks are off, since they fire on zero-delay RTL edges.
latency_simulation = poppy sim -nospecify --threads 1 --build-threads 2 -Itb -f $(1) --top pur_latency_tb --seed 1
