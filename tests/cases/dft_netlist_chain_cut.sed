# The first scan flop's scan input is taken from clk, which cuts its chain
0,/\.SI(/s/\.SI([^)]*)/.SI(clk)/
