# ==========================================================================
# compaction_merge_way.sed : seed 2 mutant 28, merge_way[1] low in place_used
# ==========================================================================

s/^module uoc_compaction #(/module uoc_compaction_mutant #(/
s/assign place_used    = merge_any ? merged_used\[merge_way\] : f2_count;/assign place_used    = merge_any ? merged_used[{merge_way[2], 1'b0, merge_way[0]}] : f2_count;/
