# dft_pattern_flipped.sed : flips the first expected bit of the first unload that has one
0,/^unload [0-9]* [01]/{
s/^\(unload [0-9]* \)0/\11/
t
s/^\(unload [0-9]* \)1/\10/
}
