# snapshot_cleared_in_reset.sed : rst_n clears snap_ack and the copy
s/assign take = snap_req \& ~snap_ack \& ~rst;/assign take = snap_req \& ~snap_ack;/
s/if (!snap_req) snap_ack <= 1'b0;/snap_ack <= 1'b0;/
s/^    if (take) begin$/    if (rst) begin\n      snap_hit   <= 32'd0;\n      snap_miss  <= 32'd0;\n      snap_fill  <= 32'd0;\n      snap_merge <= 32'd0;\n    end else if (take) begin/
