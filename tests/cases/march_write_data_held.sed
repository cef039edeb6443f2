# march_write_data_held.sed : BIST write data keeps the write value in reads
s/assign write_bit   = element\[0\] ^ (!single_op \&\& !second_op);/assign write_bit   = element[0];/
