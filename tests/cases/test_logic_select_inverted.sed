# test_logic_select_inverted.sed : the BIST select takes bist_test_select inverted
s/assign bist_select = test_mode ? bist_test_select : bist_start;/assign bist_select = test_mode ? ~bist_test_select : bist_start;/
