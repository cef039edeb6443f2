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

step gate           make -k gate-way gate-top
step layout         make check-layout-way check-layout-top
step equivalence    make equiv
step flat_timing    make -k -j 4 flat
step netlist_sims   make tests

# --------------------------------------------------------------------------
# Production scan patterns, graded, cross-checked and in STIL
# --------------------------------------------------------------------------

step dft_patterns   make -j 2 dft-engine-test dft-models dft-patterns
step dft_checks     make dft-check dft-targets-listed
step dft_bad_inputs make dft-models-bad dft-check-bad dft-targets-bad
step dft_cross_check make xcheck xcheck-bad
step stil           make stil stil-bad
step mutant_proofs  make -j 3 mutant-proofs mutant-proofs-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
