# A held pin misspelled, which would leave scan_en free in the capture
s/^hold scan_en /hold scan_enable /
