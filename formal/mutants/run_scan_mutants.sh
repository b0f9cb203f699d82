#!/bin/bash
# Formal check of scan output mutants of rtl/slb.sv at the block's ports.
#
# Usage: [MUTANT_DIR=DIR] formal/mutants/run_scan_mutants.sh [--expect-trace] NAME...
#
# For each NAME, tests/cases/mutant_slb_NAME.patch is applied to a copy of
# rtl/slb.sv, whose module is renamed slb_mut, and formal/mutants/scan_miter.sv
# compares the two blocks' scan outputs with SBY in prove mode (abc pdr, one
# thread, limit PROVE_TIMEOUT s). The SRAM macros are empty boxes, which is
# enough because the scan outputs do not depend on them. The script exits
# non-zero when a check is undecided or cannot run, and with --expect-trace
# also when a mutant is not shown to differ.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MUTANT_DIR:-$root/build/mutants}
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1
PROVE_TIMEOUT=900

expect_trace=no
if [ "${1:-}" = --expect-trace ]; then
  expect_trace=yes
  shift
fi
if [ $# -eq 0 ]; then
  echo "usage: $0 [--expect-trace] NAME..." >&2
  exit 2
fi

for tool in yosys sby yosys-abc patch timeout python3; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

# Design files from design.json
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") \
  || { echo "FAIL: design.json not read"; exit 1; }
cell_files="sim/AND2x2_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/ICGx1_ASAP7_75t_R.sv"

failed=0
for name in "$@"; do
  start=$(date +%s)
  dir=$out/slb_$name
  rm -rf "$dir"
  mkdir -p "$dir/src/rtl" || exit 1
  patchfile=$root/tests/cases/mutant_slb_$name.patch

  # THE MUTANT
  cp "$root/rtl/slb.sv" "$dir/src/rtl/" || exit 1
  if [ ! -f "$patchfile" ] || ! patch -s -p1 -d "$dir/src" < "$patchfile" > "$dir/patch.log" 2>&1; then
    echo "mutant $name: could not run, the patch does not apply (see $dir/patch.log)"
    failed=1
    continue
  fi
  if cmp -s "$dir/src/rtl/slb.sv" "$root/rtl/slb.sv"; then
    echo "mutant $name: could not run, the patch changes nothing"
    failed=1
    continue
  fi
  sed 's/^module slb #(/module slb_mut #(/' "$dir/src/rtl/slb.sv" > "$dir/slb_mut.sv"
  if ! grep -q '^module slb_mut #(' "$dir/slb_mut.sv"; then
    echo "mutant $name: could not run, no mutant module made"
    failed=1
    continue
  fi

  # THE CHECK
  {
    echo "[options]"
    echo "mode prove"
    echo "timeout $PROVE_TIMEOUT"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo -n "read_slang --top scan_miter"
    for f in $rtl_files $cell_files; do echo -n " $(basename "$f")"; done
    echo " fakeram_256x64_blackbox.sv slb_mut.sv scan_miter.sv"
    echo "prep -flatten -top scan_miter"
    echo
    echo "[files]"
    for f in $rtl_files $cell_files; do echo "$root/$f"; done
    echo "$here/fakeram_256x64_blackbox.sv"
    echo "$dir/slb_mut.sv"
    echo "$here/scan_miter.sv"
  } > "$dir/miter.sby"

  timeout $((PROVE_TIMEOUT + 60)) sby -f -d "$dir/prove" "$dir/miter.sby" > "$dir/prove.log" 2>&1
  status=none
  [ -f "$dir/prove/status" ] && status=$(awk 'NR == 1 {print $1}' "$dir/prove/status")
  seconds=$(( $(date +%s) - start ))

  case $status in
    PASS)
      result=proved
      echo "mutant $name: proved equivalent at the scan outputs, abc pdr (unbounded), ${seconds} s" ;;
    FAIL)
      result=trace
      echo "mutant $name: trace, abc pdr, scan outputs differ, ${seconds} s (see $dir/prove)" ;;
    none|ERROR)
      result=error
      echo "mutant $name: could not run, sby status $status, see $dir/prove.log, ${seconds} s" ;;
    *)
      result=undecided
      echo "mutant $name: undecided, abc pdr $status (limit $PROVE_TIMEOUT s), ${seconds} s" ;;
  esac
  case $result in
    proved|trace) ;;
    *) failed=1 ;;
  esac
  if [ $expect_trace = yes ] && [ $result != trace ]; then
    echo "mutant $name: expected a trace, got $result"
    failed=1
  fi
done

exit $failed
