# scan_link_cut.sed : leaves the first scan input of the netlist open
0,/\.SI\([^)]*\)/ s//.SI()/
