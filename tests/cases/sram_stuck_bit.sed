# sram_stuck_bit.sed : holds bit 100 of row 37 of the slot-data model at 0
s/rd_out <= memory\[addr_in\];/rd_out <= memory[addr_in] \& ~({255'd0, addr_in == 6'd37} << 100);/
