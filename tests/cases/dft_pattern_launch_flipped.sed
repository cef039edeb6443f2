# dft_pattern_launch_flipped.sed : flips the value that the fifth input takes at the launch pulse of the first pattern
0,/^launch [01]/{
s/^\(launch [01]\{4\}\)0/\11/
t
s/^\(launch [01]\{4\}\)1/\10/
}
