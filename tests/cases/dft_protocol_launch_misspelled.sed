# A launch input misspelled, which would leave it held between the pulses
s/^launch a /launch a_in /
