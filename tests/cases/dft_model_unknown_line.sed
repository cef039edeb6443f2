# dft_model_unknown_line.sed : adds a line that no model record starts with
/^net 0 /i wire 0 clk
