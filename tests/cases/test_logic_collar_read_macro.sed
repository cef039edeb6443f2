# test_logic_collar_read_macro.sed : test mode reads the macro, not the collar
s/assign rd_out = test_mode ? collar_q : macro_rd;/assign rd_out = 1'b0 ? collar_q : macro_rd;/
