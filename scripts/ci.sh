#!/usr/bin/env bash
# ==========================================================================
# ci.sh : landing checks with one result line each
# ==========================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-26s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL %-26s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# --------------------------------------------------------------------------
# Function: lock, design, bench, coverage and both mutant draws
# --------------------------------------------------------------------------

step function_top signoff run signoff/miyako_uoc.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top
step function_way signoff run signoff/uoc_way.toml --only lock,design,bench,coverage,mutants --out build/ci/function_way
step mutants_seed_2 signoff run signoff/miyako_uoc.toml --only mutants --seed 2 --out build/ci/mutants_seed_2

# --------------------------------------------------------------------------
# Flow at full size, both levels
# --------------------------------------------------------------------------

step synthesis    make synth-way synth-top
step flow_way     make final-way views-way
step gate_way     make -k gate-way
step flow_top     make final-top
step bumps        make check-bumps
step gate_top     make -k gate-top
step equivalence  make equiv

# --------------------------------------------------------------------------
# Flat timing across the hierarchy, every mode at SS and FF
# --------------------------------------------------------------------------

step flat_timing  make -k -j 4 flat
step flat_timing_bad_input make flat-bad

# --------------------------------------------------------------------------
# Early sign-off and layout targets
# --------------------------------------------------------------------------

step early_way    make early-way-layout
step early_top    make early-top-layout
step layout_way   make check-layout-way
step layout_top   make check-layout-top
step layout_check_bad_input make check-layout-bad
step drc_markers_bad_input make drc-markers-bad
step netlist_simulations make tests
step netlist_bad_inputs  make tests-bad

# --------------------------------------------------------------------------
# Production scan patterns of both sets, graded and cross-checked
# --------------------------------------------------------------------------

step dft_engine         make dft-engine-test
step dft_patterns       make -j 2 dft-models dft-patterns
step dft_checks         make dft-check dft-targets-listed
step dft_bad_inputs     make dft-models-bad dft-check-bad dft-targets-bad
step dft_cross_check    make xcheck
step dft_cross_check_bad_input make xcheck-bad
step stil_bad_input     make stil-bad

# --------------------------------------------------------------------------
# Hand-off views, with the STIL files of both sets
# --------------------------------------------------------------------------

step handoff_views      make handoff
step handoff_bad_input  make handoff-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
