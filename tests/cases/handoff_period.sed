# The hand-off SDC of a 1250 ps clock with 50 ps taken off the period
s/^create_clock -name clk -period 1250\.0000 /create_clock -name clk -period 1200.0000 /
