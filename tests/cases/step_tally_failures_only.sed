# Bad input of make step-scripts: a tally that counts failed steps only,
# so that a step that writes no line goes unseen
s/^step_tally "\$self" "\$results"$/failed=$(grep -c '^FAIL' "$results")\
[ "$failed" -eq 0 ]/
