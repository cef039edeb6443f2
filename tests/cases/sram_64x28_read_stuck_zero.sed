# sram_64x28_read_stuck_zero.sed : reads bit 3 of row 50 of the 64x28 model as 0
s/rd_out <= memory\[addr_in\];/rd_out <= memory[addr_in] \& ~({27'd0, addr_in == 6'd50} << 3);/
