# bist_status_two_per_way.sed : BIST_STATUS is 2 x WAYS bits, fail above done
s/localparam int          STATUS_BITS      = 16;/localparam int          STATUS_BITS      = 2 * WAYS;/
s/<= {status_fail, status_done};/<= {bist_fail, done_late};/
