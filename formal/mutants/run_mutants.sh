#!/bin/bash
# Formal check of update-queue mutants against the queue, from reset.
#
# Usage: [MUTANT_DIR=DIR] formal/mutants/run_mutants.sh [--expect-trace] N...
#
# For each N, tests/cases/mutant_uq_N.patch is applied to a copy of
# rtl/slb_update_queue.sv, whose module is renamed slb_update_queue_mut, and
# formal/mutants/uq_miter.sv compares it with the original under the rules
# of its header. The check is one unbounded run of abc pdr (sby mode prove)
# with a fixed limit of PROVE_TIMEOUT s. A mutant is decided when pdr proves
# the copies equal or finds a trace (pdr's trace is not always the
# shortest). The mutants run side by side, at most PARALLEL at once, one
# thread each. The script exits non-zero when any mutant is undecided (pdr
# gave no answer in time) or its check could not run; with --expect-trace,
# also when any mutant is not shown to differ (the check's own case: a
# mutant that the bench kills).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MUTANT_DIR:-$root/build/mutants}
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1
PROVE_TIMEOUT=900
PARALLEL=3

expect_trace=no
if [ "${1:-}" = --expect-trace ]; then
  expect_trace=yes
  shift
fi
if [ $# -eq 0 ]; then
  echo "usage: $0 [--expect-trace] N..." >&2
  exit 2
fi

for tool in yosys sby yosys-abc patch timeout python3; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out" || exit 1

# Status of one sby run from its status file: PASS, FAIL, UNKNOWN, TIMEOUT
# or ERROR; none when it did not get as far as writing one.
task_status() {
  if [ -f "$1/status" ]; then
    awk 'NR == 1 {print $1}' "$1/status"
  else
    echo none
  fi
}

# The names of the failed assertions of a run (c_valid, c_wait_bubble, ...),
# from sby's summary lines "failed assertion uq_miter.NAME at FILE step N"
failed_asserts() {
  sed -n 's/.*summary: *failed assertion uq_miter\.\([A-Za-z0-9_]*\) .*/\1/p' "$1/logfile.txt" \
    | sort -u | paste -sd, -
}

# Step of the trace's first failed assertion, the reset cycle being step 0
trace_depth() {
  local step
  step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\).*/\1/p' "$1/logfile.txt" | sort -n | head -n 1)
  echo "${step:-?}"
}

# One mutant: writes $out/uq_N/result.txt, its verdict and its line
check() {
  local n=$1 start dir patchfile status seconds result line vcd
  start=$(date +%s)
  dir=$out/uq_$n
  rm -rf "$dir"
  mkdir -p "$dir/src/rtl" || return
  patchfile=$root/tests/cases/mutant_uq_$n.patch

  # THE MUTANT
  cp "$root/rtl/slb_update_queue.sv" "$dir/src/rtl/" || return
  if [ ! -f "$patchfile" ] || ! patch -s -p1 -d "$dir/src" < "$patchfile" > "$dir/patch.log" 2>&1; then
    echo "error mutant $n: could not run, the patch does not apply (see $dir/patch.log)" > "$dir/result.txt"
    return
  fi
  if cmp -s "$dir/src/rtl/slb_update_queue.sv" "$root/rtl/slb_update_queue.sv"; then
    echo "error mutant $n: could not run, the patch changes nothing" > "$dir/result.txt"
    return
  fi
  sed 's/^module slb_update_queue #(/module slb_update_queue_mut #(/' "$dir/src/rtl/slb_update_queue.sv" \
    > "$dir/slb_update_queue_mut.sv"
  if ! grep -q '^module slb_update_queue_mut #(' "$dir/slb_update_queue_mut.sv"; then
    echo "error mutant $n: could not run, no mutant module made" > "$dir/result.txt"
    return
  fi

  # THE CHECK
  {
    echo "[options]"
    echo "mode prove"
    echo "timeout $PROVE_TIMEOUT"
    echo "multiclock off"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_slang -D FORMAL --top uq_miter ICGx1_ASAP7_75t_R.sv slb_clock_gate.sv slb_update_queue.sv slb_update_queue_mut.sv uq_miter.sv"
    echo "prep -flatten -top uq_miter"
    echo "formalff -declockgate"
    echo "formalff -clk2ff -hierarchy -assume"
    echo
    echo "[files]"
    echo "$root/sim/ICGx1_ASAP7_75t_R.sv"
    echo "$root/rtl/slb_clock_gate.sv"
    echo "$root/rtl/slb_update_queue.sv"
    echo "$dir/slb_update_queue_mut.sv"
    echo "$here/uq_miter.sv"
  } > "$dir/miter.sby"

  timeout $((PROVE_TIMEOUT + 60)) sby -f -d "$dir/prove" "$dir/miter.sby" > "$dir/prove.log" 2>&1
  status=$(task_status "$dir/prove")
  seconds=$(( $(date +%s) - start ))

  case $status in
    PASS)
      result=proved
      line="mutant $n: proved equivalent, abc pdr (unbounded), ${seconds} s" ;;
    FAIL)
      result=trace
      line="mutant $n: trace at depth $(trace_depth "$dir/prove") (cycles after the reset cycle), abc pdr, differs in $(failed_asserts "$dir/prove"), ${seconds} s"
      vcd=$(ls "$dir"/prove/engine_0/trace*.vcd 2>/dev/null | head -n 1)
      if [ -n "$vcd" ] && python3 "$here/trace_table.py" "$vcd" > "$dir/trace.txt" 2>&1; then
        line="$line, cycle table in $dir/trace.txt"
      fi ;;
    none|ERROR)
      result=error
      line="mutant $n: could not run, sby status $status, see $dir/prove.log, ${seconds} s" ;;
    *)
      result=undecided
      line="mutant $n: undecided, abc pdr $status (limit $PROVE_TIMEOUT s), ${seconds} s" ;;
  esac
  echo "$result $line" > "$dir/result.txt"
}

# At most PARALLEL checks at once
running=0
for n in "$@"; do
  check "$n" &
  running=$((running + 1))
  if [ $running -ge $PARALLEL ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
for n in "$@"; do
  result=missing
  line="mutant $n: could not run, no result"
  if [ -f "$out/uq_$n/result.txt" ]; then
    read -r result line < "$out/uq_$n/result.txt"
  fi
  echo "$line"
  case $result in
    proved|trace) ;;
    *) failed=1 ;;
  esac
  if [ $expect_trace = yes ] && [ "$result" != trace ]; then
    echo "mutant $n: expected a trace (the bench kills this mutant), got $result"
    failed=1
  fi
done

exit $failed
