# test_logic_select_pin.sed : the BIST select follows the pin in test mode
s/assign bist_select = test_mode ? bist_test_select : bist_start;/assign bist_select = bist_start;/
