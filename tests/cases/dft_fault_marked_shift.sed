# A scan enable fault that the chain test cannot show is claimed by it
0,/ SE sa0 AU held_pin /s/ SE sa0 AU held_pin / SE sa0 DT shift /
