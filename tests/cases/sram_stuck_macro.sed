# sram_stuck_macro.sed : confines the stuck bit to the macro that +stuck_macro names
s/^  logic \[[0-9]*:0\] *memory \[64\];/&\n\n  string target;\n  bit    stuck = 1'b0;\n\n  initial begin\n    if ($value$plusargs("stuck_macro=%s", target)) stuck = target == $sformatf("%m");\n  end/
s/{\([0-9]*\)'d0, addr_in == /{\1'd0, stuck \&\& addr_in == /
