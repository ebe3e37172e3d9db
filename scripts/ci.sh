#!/usr/bin/env bash
# Continuous integration steps
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name starts"
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; its last lines:"
    tail -25 build/ci/$name.log | sed 's/^/    /'
  fi
}

# Check that a signoff run ended with one of the allowed verdicts
verdict() {
  local log=$1
  shift
  local last
  last=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  echo "verdict: ${last:-none}"
  for allowed in "$@"; do
    case "$last" in
      "SIGNOFF $allowed "*) return 0 ;;
    esac
  done
  return 1
}

signoff_step() {
  local config=$1
  local only=$2
  local out=$3
  signoff run "$config" --only "$only" -j "$jobs" --out "$out" | tee "$out.log"
  verdict "$out.log" PARTIAL
}

early_step() {
  local config=$1
  local database=$2
  local out=$3
  [ -f "$database" ] || { echo "no $database"; return 1; }
  signoff run "$config" --early "$database" -j "$jobs" --out "$out" | tee "$out.log"
  verdict "$out.log" PARTIAL
}

mkdir -p build/signoff

# Reference model
step model-test make model-test

# Top against its RTL before the root clock gates, cycle for cycle
step gate-equivalence make gate-equivalence SIM_THREADS="$jobs"

# Root gate enables traced back to registers alone
step gate-enables make check-gate-enables

# Register handshake payload check, on a top with a one-flop request synchronizer
step ahb-hold-bad make ahb-hold-bad SIM_THREADS="$jobs"

# Reset check of the late-copy runs, on a top whose fill_ready follows the east copy alone
step fill-reset-bad make fill-reset-bad SIM_THREADS="$jobs"

# Miss FIFO check, on a top whose FIFOs have two entries for four return credits
step miss-fifo-bad make miss-fifo-bad SIM_THREADS="$jobs"

# Lane ready check, on a lane ingress that waits for any bank instead of every bank
step banks-ready-bad make banks-ready-bad SIM_THREADS="$jobs"

# Stray fill returns, on a swap engine that takes a return without its buffer outstanding
step fill-stray-bad make fill-stray-bad SIM_THREADS="$jobs"

# Root gates and row launches seen from inside the top, and their bad inputs
step bench-power-bad make bench-power-bad SIM_THREADS="$jobs"

# Function at both levels: lock, design, bench, coverage and mutants
step function-top signoff_step signoff/hrb_top.toml lock,design,bench,coverage,mutants build/signoff/ci-top
step function-bank signoff_step signoff/hrb_bank.toml lock,design,bench,coverage,mutants build/signoff/ci-bank

# Partition through placement, with its constraint, macro, supply and floorplan checks
step flow-bank make ci-flow NUM_CORES="$jobs"

# Constraints before routing: the placed partition and the synthesized top
step early-bank early_step signoff/hrb_bank.toml build/hrb_bank/placed.odb build/signoff/ci-bank.early
step synth-top make synth-top NUM_CORES="$jobs"
step early-top early_step signoff/hrb_top.toml build/hrb_top/synth.v build/signoff/ci-top.early

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
