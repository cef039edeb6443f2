# The first fault left to a held pin is claimed by the BIST run
0,/ AU held_pin /s/ AU held_pin / DB bist /
