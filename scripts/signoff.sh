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
step release_1_0    make check-release-1.0
step build_eco      make eco-top

# --------------------------------------------------------------------------
# Sign-off command, partition first
# --------------------------------------------------------------------------

step signoff_way    signoff run signoff/uoc_way.toml
step signoff_eco    signoff run signoff/miyako_uoc_eco.toml
step drc_markers    make drc-markers-top TOP_DRC_MARKERS=build/signoff/miyako_uoc-eco/drc/violations.txt \
                      DRC_MARKERS_GDS=build/miyako_uoc_eco/final.gds
step bumps          make check-bumps

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

step gate_way       make -k gate-way
step layout_way     make check-layout-way
step equivalence    make equiv-way equiv-eco
step eco_checks     make eco-checks

# --------------------------------------------------------------------------
# Production scan patterns, graded, cross-checked and in STIL
# --------------------------------------------------------------------------

step dft_patterns   make -j 2 dft-engine-test dft-models dft-patterns dft-ideal
step dft_checks     make dft-check dft-targets-listed
step dft_bad_inputs make dft-models-bad dft-check-bad dft-targets-bad
step dft_cross_check make xcheck xcheck-bad
step stil           make stil stil-bad
step mutant_proofs  bash -c 'make eco-src && make -j 3 mutant-proofs mutant-proofs-bad'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
