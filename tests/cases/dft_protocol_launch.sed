# dft_protocol_launch.sed : launches both free inputs and measures y and y2 in the transition set
s/^mask \*  *tr$/mask scan_out[*]  tr/
$a\
launch a          tr\
launch b          tr
