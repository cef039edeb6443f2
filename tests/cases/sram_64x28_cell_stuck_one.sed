# sram_64x28_cell_stuck_one.sed : stores bit 27 of row 12 as 1 in the 64x28 model
s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | ({27'd0, addr_in == 6'd12} << 27);/
