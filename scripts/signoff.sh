#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : full rebuild and sign-off of both levels
# ==========================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/release

passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/release/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL %-22s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 12 "$log" | sed 's/^/    /'
  fi
}

# --------------------------------------------------------------------------
# Layouts to GDS
# --------------------------------------------------------------------------

step build_way      make final-way views-way
step build_top      make final-top

# --------------------------------------------------------------------------
# Sign-off command, partition first
# --------------------------------------------------------------------------

step signoff_way    signoff run signoff/uoc_way.toml
step signoff_top    signoff run signoff/miyako_uoc.toml
step drc_markers    make drc-markers-top
step bumps          make check-bumps

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

step gate_way       make -k gate-way
step layout_way     make check-layout-way
step layout_top     make check-layout-top
step gate_top       make -k gate-top
step flat_timing    make -k -j 4 flat
step equivalence    make equiv
step netlist_sims   make tests

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
