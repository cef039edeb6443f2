# march_element5_unread.sed : BIST compares no read of March element 5
s/assign march_read  = running \&\& element != 3'd0 \&\& !second_op;/assign march_read  = running \&\& element != 3'd0 \&\& second_op;/
