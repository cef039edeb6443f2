# bist_done_late_only.sed : BIST_STATUS shows done_late alone and fail unheld
s/^    status_done\[WAYS-1:0\]   = done_late & bist_done;$/    status_done[WAYS-1:0]   = done_late;/
s/^    status_fail\[WAYS-1:0\]   = fail_late | bist_fail;$/    status_fail[WAYS-1:0]   = bist_fail;/
