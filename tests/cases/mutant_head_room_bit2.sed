# mutant_head_room_bit2.sed : head_room[2] stuck at 0, which changes placements
s/^module uoc_compaction #(/module uoc_compaction_mutant #(/
s/assign head_room = 4'd8 - head_count;/assign head_room = (4'd8 - head_count) \& 4'b1011;/
