# dft_pattern_lookup_flipped.sed : flips the value that lookup_valid, the seventh input of the flat model, takes at the launch pulse of the first pattern
0,/^launch [01]/{
s/^\(launch [01]\{6\}\)0/\11/
t
s/^\(launch [01]\{6\}\)1/\10/
}
