# The first fault, detected by a pattern, is claimed untestable for a held pin
1s/^0 D sa0 DT [a-z]* \([0-9]*\) [0-9-]*$/0 D sa0 AU held_pin \1 -1/
