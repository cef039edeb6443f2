# test_logic_collar_bit.sed : the collar inverts bit 0 of the write data
s/collar_q <= wd_in;/collar_q <= wd_in ^ WIDTH'(1);/
