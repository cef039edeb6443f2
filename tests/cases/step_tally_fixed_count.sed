# Bad input of make step-scripts: the count of passed steps written as a
# number one too high, as scripts/signoff.sh had it before its tally
# read the step calls
s/^step_tally "\$self" "\$results"$/passed=$(grep -c '^PASS' "$results")\
failed=$(grep -c '^FAIL' "$results")\
echo "$passed passed, $failed failed"\
[ "$failed" -eq 0 ] \&\& [ "$passed" -eq 19 ]/
