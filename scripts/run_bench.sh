#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_ROOT is the folder that holds rtl/, sim/, model/ and tb/, BENCH_DESIGN the design file whose bench plusargs name the runs,
# BENCH_OUT the output folder.
root=${BENCH_ROOT:-.}
design=${BENCH_DESIGN:-design.json}
out=$(realpath -m "${BENCH_OUT:-build/bench}")
mkdir -p "$out"

mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if not entry.startswith("+test=") or " " in entry:
        sys.exit(f"unexpected bench entry {entry!r}")
    print(entry[len("+test="):])' "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no bench runs in $design"
  exit 1
fi

# The compiler's optimisation takes over ten minutes on the largest generated file, so the
# bench is built without it; the runs then take a few times longer.
if ! (cd "$root" && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --output-split-cfuncs 1000 \
     --output-groups 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
     -f tb/files.f --top-module slb_tb -Mdir "$out/obj" -o slb_tb) > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
printf '%-14s %-5s %9s %8s  %s\n' run verdict cycles seconds figures
for run in "${runs[@]}"; do
  log="$out/$run.log"
  start=$(date +%s.%N)
  set +e
  "$out/obj/slb_tb" "+test=$run" +period_ns=1 > "$log" 2>&1
  code=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator prints its own lines after $finish
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1 || true)
  verdict=PASS
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=FAIL
    failed=1
  fi
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  figures=$(sed -n 's/^FIGURE //p' "$log" | grep -v '^cycles ' | paste -sd ' ' - || true)
  printf '%-14s %-5s %9s %8.1f  %s\n' "$run" "$verdict" "${cycles:--}" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' "$log" | sed 's/^/    /' || true
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit "$failed"
