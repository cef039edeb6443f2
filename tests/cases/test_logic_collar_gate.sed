# test_logic_collar_gate.sed : the collar clock gate is always enabled
s/\.enable      (test_mode),/.enable      (1'b1),/
