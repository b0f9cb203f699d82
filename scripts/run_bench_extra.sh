#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# Runs the bench tests named on the command line, which stand outside the
# sign-off list in design.json, through run_bench.sh and its build.
if [ "$#" -eq 0 ]; then
  echo "usage: $0 TEST..."
  exit 1
fi
out=$(realpath -m "${BENCH_OUT:-build/bench-extra}")
mkdir -p "$out"

python3 -c '
import json, sys
runs = ["+test=" + name for name in sys.argv[2:]]
json.dump({"bench": {"plusargs": runs}}, open(sys.argv[1], "w"), indent=2)' "$out/runs.json" "$@"

BENCH_OUT="$out" BENCH_DESIGN="$out/runs.json" exec bash scripts/run_bench.sh
