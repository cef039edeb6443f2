# test_logic_collar_clock_off.sed : the collar clock gate has no clock
s/\.clk         (clk),/.clk         (1'b0),/
