# ==========================================================================
# step_tally.sh : result of a script of steps (sourced, not run)
# ==========================================================================
#
# scripts/ci.sh and scripts/signoff.sh run their steps through a function
# 'step NAME COMMAND...', which writes one PASS or FAIL line a step to a
# results file. step_tally SCRIPT RESULTS reads the step names from the
# script's own step calls (lines that begin with 'step NAME'), so that the
# expected steps follow every step that is added, split or removed, and
# passes exactly when the results file holds one PASS line for each of
# them and no other line. A step that failed, a step that wrote no line
# (a job that ended before it), a step with two lines, a line of a step
# that the script does not call, and a script whose step calls cannot be
# read all fail the tally.

step_tally() {
  local script=$1 results=$2
  local names name lines total=0 passed=0 failed=0 missing=0 bad=0 dups extra

  names=$(sed -n 's/^[[:space:]]*step[[:space:]]\{1,\}\([A-Za-z0-9_]\{1,\}\)[[:space:]].*$/\1/p' "$script")
  if [ -z "$names" ]; then
    echo "step tally: no step calls read from $script"
    return 1
  fi
  dups=$(printf '%s\n' "$names" | sort | uniq -d)
  if [ -n "$dups" ]; then
    echo "step tally: step names called more than once in $script:" $dups
    bad=1
  fi
  if [ ! -f "$results" ]; then
    echo "step tally: no results file $results"
    bad=1
  fi

  for name in $names; do
    total=$((total + 1))
    lines=$(awk -v n="$name" '$2 == n { print $1 }' "$results" 2>/dev/null)
    case "$lines" in
      PASS) passed=$((passed + 1)) ;;
      FAIL) failed=$((failed + 1)) ;;
      "")
        missing=$((missing + 1))
        echo "MISS $name (the step wrote no result line)"
        ;;
      *)
        echo "step tally: step $name has more than one result line:" $lines
        bad=1
        ;;
    esac
  done

  # Lines that are not a PASS or FAIL line of a called step
  extra=$(printf '%s\n' "$names" | awk 'NR == FNR { called[$1] = 1; next }
    !(($1 == "PASS" || $1 == "FAIL") && ($2 in called))' - "$results" 2>/dev/null)
  if [ -n "$extra" ]; then
    echo "step tally: lines of no called step in $results:"
    printf '%s\n' "$extra" | sed 's/^/    /'
    bad=1
  fi

  echo "$passed passed, $failed failed, $missing missing of $total steps"
  [ "$bad" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$missing" -eq 0 ] \
    && [ "$passed" -eq "$total" ]
}
