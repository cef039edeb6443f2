#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : full rebuild and sign-off of both levels
# ==========================================================================

set -u
self=$(cd "$(dirname "$0")" && pwd)/$(basename "$0")
cd "$(dirname "$self")/.."
. scripts/step_tally.sh
mkdir -p build/release
results=build/release/results.txt
rm -f "$results"

step() {
  local name=$1
  shift
  local log=build/release/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf 'PASS %-22s %5d s\n' "$name" $((SECONDS - start)) | tee -a "$results"
  else
    # A failure stays a failure; where signoff/pending has a row of the
    # step's name, the line points to it
    local row=""
    grep -q "^$name " signoff/pending && row=", open item in signoff/pending"
    printf 'FAIL %-22s %5d s  (%s%s)\n' "$name" $((SECONDS - start)) "$log" "$row" | tee -a "$results"
    tail -n 12 "$log" | sed 's/^/    /'
  fi
}

# --------------------------------------------------------------------------
# Layouts to GDS, with every file that the sign-off configurations name
# --------------------------------------------------------------------------

step build_way      make final-way views-way
step build_top      make final-top

# --------------------------------------------------------------------------
# Production scan patterns, graded, cross-checked and in STIL
# --------------------------------------------------------------------------

# The patterns read only the final netlists and take most of the run, so
# they are made in a second job beside the sign-off runs and the own checks
# below. That job takes the netlists as they are (make -o), so that the two
# jobs never rerun one stage side by side, and the cell models of the
# simulations are built once before it starts.
make -s build/tests/cells/asap7_cells.v > build/release/cell_models.log 2>&1
final="-o build/miyako_uoc/final.v -o build/uoc_way/final.v"
{
  step dft_patterns    make $final -j 2 dft-engine-test dft-models dft-patterns
  step dft_check       make $final dft-check
  step dft_targets     make $final dft-targets-listed
  step dft_bad_inputs  make $final dft-models-bad dft-check-bad dft-targets-bad
  step dft_cross_check make $final -j 2 xcheck xcheck-bad
  step stil            make $final stil stil-bad
} &
patterns=$!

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
step mutant_proofs  make -j 3 mutant-proofs mutant-proofs-bad

wait "$patterns"

# Passes when every step call of this script wrote a PASS line
step_tally "$self" "$results"
