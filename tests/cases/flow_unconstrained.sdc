# Check input for the placed-tile checks: a clock and no port delays.
create_clock -name clk -period 1000 [get_ports clk]
