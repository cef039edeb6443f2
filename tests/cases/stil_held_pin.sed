# stil_held_pin.sed : pattern 0 forces test_mode, the fourteenth input, to 0
0,/^force / s/^\(force .\{13\}\)1/\10/
