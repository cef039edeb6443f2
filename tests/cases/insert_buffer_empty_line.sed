# insert_buffer_empty_line.sed : a beat with no committed micro-op opens a line
s/assign start       = building & (committed != 3'd0) & ~(same_window & fits);/assign start       = building \& ~(same_window \& fits);/
