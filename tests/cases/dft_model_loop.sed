# dft_model_loop.sed : feeds the AND cone's output back to its first input
s/^\(inst 5 0 top.cone and_cone \)6 7 11$/\111 7 11/
