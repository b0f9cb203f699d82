#!/usr/bin/env bash
# Continuous integration steps; prints one closing line of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes only with one of its passing verdicts as the last line.
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  local verdict
  verdict=$(tail -n 1 "$log")
  [ $status -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

mkdir -p build/ci

# Thread counts are pinned where a tool takes one.
threads=8

# TECHNOLOGY SET-UP
step "technology set-up and Vt check" make tech tech-test

# FUNCTION
step "sign-off lock, design, bench, mutants and coverage" signoff_step signoff/slb.toml build/ci/function.log \
  --only lock,design,bench,mutants,coverage --out build/ci/function

# TESTS OUTSIDE SIGN-OFF'S RUNS
step "bench tests outside sign-off's list" make bench-defects
step "time base restart" make timebase-restart

# SYNTHESIS AND PLACEMENT
step "synthesis" make synth SYNTH_THREADS=$threads
step "layout through global placement" make place-ci
step "placement checks" make place-checks
step "placement check on bad inputs" make place-checks-case
step "floorplan and scan targets" make layout-check layout-check-case

# EQUIVALENCE OF THE PLACED NETLIST
step "equivalence of the placed netlist to the RTL" make equiv-layout EQUIV_THREADS=$threads
step "folded RTL against release 1.2's" make fold-equiv EQUIV_THREADS=$threads SYNTH_THREADS=$threads

# EARLY SIGN-OFF OF THE PLACED DESIGN
step "early sign-off on the placed DEF" signoff_step signoff/slb.toml build/ci/early.log \
  --early build/layout/scan_stitch.def --out build/ci/early

# SPEED GRADE 1.2 GHZ
step "1.2 GHz grade synthesis to 0.833 ns" make g1200-synth SYNTH_THREADS=$threads
step "1.2 GHz grade sign-off lock and size" signoff_step signoff/slb_1200.toml build/ci/g1200_lock.log \
  --only lock,size --out build/ci/g1200_lock
step "1.2 GHz grade layout through detailed placement" make g1200-place
step "1.2 GHz grade early sign-off on the placed DEF" signoff_step signoff/slb_1200.toml build/ci/g1200_early.log \
  --early build/g1200/layout/detail_place.def --out build/ci/g1200_early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ $failed -eq 0 ]
