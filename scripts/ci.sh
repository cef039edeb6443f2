#!/usr/bin/env bash
# ==========================================================================
# ci.sh : landing checks with one result line each
# ==========================================================================

set -u
self=$(cd "$(dirname "$0")" && pwd)/$(basename "$0")
cd "$(dirname "$self")/.."
. scripts/step_tally.sh
mkdir -p build/ci
results=build/ci/results.txt
rm -f "$results"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf 'PASS %-26s %5d s\n' "$name" $((SECONDS - start)) | tee -a "$results"
  else
    printf 'FAIL %-26s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log" | tee -a "$results"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# --------------------------------------------------------------------------
# Function: lock, design, bench, coverage and both mutant draws
# --------------------------------------------------------------------------

# The function checks read the sources alone. The second draw runs beside
# the flow, and the others beside the patterns (below).
step mutants_seed_2 signoff run signoff/miyako_uoc.toml --only mutants --seed 2 --out build/ci/mutants_seed_2 &
draw=$!

# --------------------------------------------------------------------------
# Exit status of this script and of make signoff, with stand-in commands
# --------------------------------------------------------------------------

step step_scripts           make step-scripts
step step_scripts_bad_input make step-scripts-bad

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
# Production scan patterns of both sets, beside the checks below
# --------------------------------------------------------------------------

# The patterns read only the final netlists and take most of the run, so
# they are made in a second job. That job takes the netlists as they are
# (make -o), so that the two jobs never rerun one stage side by side, and
# the cell models of the simulations are built once before it starts.
make -s build/tests/cells/asap7_cells.v > build/ci/cell_models.log 2>&1
final="-o build/miyako_uoc/final.v -o build/uoc_way/final.v"
{
  step dft_engine         make dft-engine-test
  step dft_patterns       make $final -j 2 dft-models dft-patterns
  # The fault check re-proves every class and runs in make signoff, where
  # it leaves sampled proofs undecided (signoff/pending)
  step dft_checks         make $final dft-targets-listed
} &
patterns=$!

step function_top signoff run signoff/miyako_uoc.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top
step function_way signoff run signoff/uoc_way.toml --only lock,design,bench,coverage,mutants --out build/ci/function_way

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

wait "$patterns"
wait "$draw"

# --------------------------------------------------------------------------
# Checks of the patterns, and the hand-off views with their STIL files
# --------------------------------------------------------------------------

# These read the finished patterns and write folders of their own, so they
# run side by side, on about 15 threads. The hand-off takes the STIL files
# that the STIL bad inputs build first.
{
  step dft_bad_inputs   make $final dft-models-bad dft-check-bad dft-targets-bad
  step dft_cross_check_bad_input make $final xcheck-bad
} &
bad_inputs=$!
step dft_cross_check    make $final -j 2 xcheck &
cross_check=$!
step stil_bad_input     make $final stil-bad
step handoff_views      make handoff
step handoff_bad_input  make handoff-bad
wait "$bad_inputs" "$cross_check"

# Passes when every step call of this script wrote a PASS line
step_tally "$self" "$results"
