# dft_fault_marked_ud.sed : marks the first detected fault as undetectable by proof
0,/ DT sim / s/ DT sim \([0-9]*\) [0-9]*$/ UD redundant \1 -1/
