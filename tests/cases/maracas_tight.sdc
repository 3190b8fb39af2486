source constraints/maracas.sdc

# deliberately 400 ps of setup uncertainty on the core clock, so that every pipeline stage misses
set_clock_uncertainty -setup 400 [get_clocks clk]
