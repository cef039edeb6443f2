# bist_fail_unheld.sed : BIST_STATUS fail bits lose fail_late
s/^    status_fail\[WAYS-1:0\]   = fail_late | bist_fail;$/    status_fail[WAYS-1:0]   = bist_fail;/
