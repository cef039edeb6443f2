# reset_lost.sed : the lookup ready register keeps its value in reset
s/ready_q <= 1'b0;/ready_q <= ready_q;/
