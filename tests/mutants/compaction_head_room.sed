# ==========================================================================
# compaction_head_room.sed : seed 2 mutant 30, head_room[3] stuck at 0
# ==========================================================================

s/^module uoc_compaction #(/module uoc_compaction_mutant #(/
s/assign head_room = 4'd8 - head_count;/assign head_room = {1'b0, 3'(4'd8 - head_count)};/
