# a lane SDC with the clock alone, which leaves every port path untimed; the flow checks must fail on it.
create_clock -name clk -period 8.70 [get_ports clk]
