# memory clock lead, for synthesis only
# The lane's tree feeds the memories' clock pins from its first level, about 1.2 ns ahead of the register
# sinks. Synthesis sees ideal clocks, so the lead is given here as a latency on those pins.
set_clock_latency -1.2 [get_pins *u_macro/*_CLK]
