# sync_one_stage.sed : the synchronizer loses its second stage
s/q       <= sampled;/q       <= d;/
