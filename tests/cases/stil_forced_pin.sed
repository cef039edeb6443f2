# stil_forced_pin.sed : pattern 0 forces test_mode, the fourteenth input, to 0
0,/^    "all_inputs"=/ s/^\(    "all_inputs"=.\{13\}\)1/\10/
