# xcheck_fault_undetectable.sed : tie-low outputs at 0 marked detected by pattern 0
s/^\([0-9]*\) L \(sa0\|str\|stf\) [A-Z]* [^ ]* \([0-9]*\) [-0-9]*$/\1 L \2 DT sim \3 0/
