# pur_top functional mode with a tight core clock

source constraints/pur_top.func.sdc

# Take another 0.5 ns of every core cycle, more than the routed margin
set_clock_uncertainty -setup 0.7 [get_clocks clk]
