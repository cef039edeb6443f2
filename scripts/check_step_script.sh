#!/usr/bin/env bash
# ==========================================================================
# check_step_script.sh : exit status of a script of steps
# ==========================================================================
#
# Usage: check_step_script.sh SCRIPT [OUT_DIR]
#
# Runs SCRIPT (scripts/signoff.sh or scripts/ci.sh, or a bad input made
# from one) in a copy of the repository's scripts with stand-in 'make' and
# 'signoff' commands first on PATH, in three cases:
#
#   all_pass      every command exits 0: the script must exit 0
#   one_failed    'make equiv' exits 2: the script must exit 1 and write a
#                 FAIL line for that step
#   missing_line  'make ... dft-targets-listed' ends the job that runs it,
#                 so that its step writes no line: the script must exit 1
#
# Prints one PASS or FAIL line a case and exits 1 if a case fails or cannot
# run (a missing file, a time-out).

set -u
script=${1:?usage: check_step_script.sh SCRIPT [OUT_DIR]}
repo=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$repo/build/step_script/$(basename "$script" .sh)}
rm -rf "$out"
mkdir -p "$out/bin"
out=$(cd "$out" && pwd)

for f in "$script" "$repo/scripts/step_tally.sh" "$repo/signoff/pending"; do
  [ -f "$f" ] || { echo "FAIL missing file $f"; exit 1; }
done

# Stand-ins. make exits 2 when one of its arguments is $STANDIN_FAIL, ends
# its parent shell (the job of the step) when one is $STANDIN_END_JOB, and
# exits 0 otherwise. signoff exits 0.
cat > "$out/bin/make" <<'EOF'
#!/usr/bin/env bash
for arg in "$@"; do
  if [ -n "${STANDIN_FAIL:-}" ] && [ "$arg" = "$STANDIN_FAIL" ]; then
    echo "stand-in make: $arg fails"
    exit 2
  fi
  if [ -n "${STANDIN_END_JOB:-}" ] && [ "$arg" = "$STANDIN_END_JOB" ]; then
    kill -KILL "$PPID"
    exit 0
  fi
done
exit 0
EOF
cat > "$out/bin/signoff" <<'EOF'
#!/usr/bin/env bash
exit 0
EOF
chmod +x "$out/bin/make" "$out/bin/signoff"

name=$(basename "$script")
failed=0

# run_case CASE EXPECTED_STATUS [VAR=VALUE...]: runs the script in a fresh
# copy and leaves its output in $out/CASE.log
run_case() {
  local case=$1 expect=$2
  shift 2
  local tree=$out/$case
  mkdir -p "$tree/scripts" "$tree/signoff"
  cp "$script" "$tree/scripts/$name"
  cp "$repo/scripts/step_tally.sh" "$tree/scripts/"
  cp "$repo/signoff/pending" "$tree/signoff/"
  local status=0
  env PATH="$out/bin:$PATH" "$@" timeout 120 bash "$tree/scripts/$name" \
    > "$out/$case.log" 2>&1 || status=$?
  if [ "$status" -ne "$expect" ]; then
    echo "FAIL $case: $name exited $status, expected $expect ($out/$case.log)"
    tail -n 5 "$out/$case.log" | sed 's/^/    /'
    failed=1
    return 1
  fi
  return 0
}

# The result file of the script, as its own step function writes it
results_of() {
  ls "$out/$1"/build/*/results.txt 2>/dev/null | head -n 1
}

if run_case all_pass 0; then
  echo "PASS all_pass: $name exited 0"
fi

if run_case one_failed 1 STANDIN_FAIL=equiv; then
  results=$(results_of one_failed)
  if [ -n "$results" ] && [ "$(grep '^FAIL' "$results" | awk '{ print $2 }')" = equivalence ]; then
    echo "PASS one_failed: $name exited 1 with a FAIL line for equivalence alone"
  else
    echo "FAIL one_failed: not one FAIL line, for equivalence, in ${results:-no results file}"
    failed=1
  fi
fi

if run_case missing_line 1 STANDIN_END_JOB=dft-targets-listed; then
  results=$(results_of missing_line)
  if [ -z "$results" ]; then
    echo "FAIL missing_line: no results file"
    failed=1
  elif grep -Eq '^(PASS|FAIL) dft_(targets|checks) ' "$results"; then
    echo "FAIL missing_line: the ended step wrote a line, so the case tests nothing"
    failed=1
  elif grep -q '^FAIL' "$results"; then
    echo "FAIL missing_line: a step failed, so the exit status does not show the missing line"
    failed=1
  else
    echo "PASS missing_line: $name exited 1 with no line for the ended step"
  fi
fi

exit "$failed"
