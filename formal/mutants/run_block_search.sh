#!/bin/bash
# Bounded search at block level for the queue states that mutants need.
#
# Usage: [MUTANT_DIR=DIR] [SEARCH_DEPTH=N] formal/mutants/run_block_search.sh TARGET...
#
# TARGET is entry7_bubble (mutant 107), entry9_read (mutant 109) or
# entry3_bubble (the search's case). Each runs formal/mutants/slb_search.sv
# with SBY in bmc mode, abc bmc3, to SEARCH_DEPTH cycles with a limit of
# SEARCH_TIMEOUT s, one thread, at most PARALLEL at once. A search either
# finds a trace or ends at its bound, which decides nothing: the script
# exits non-zero when any search ends without a trace or cannot run.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MUTANT_DIR:-$root/build/mutants}
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1
SEARCH_DEPTH=${SEARCH_DEPTH:-60}
SEARCH_TIMEOUT=900
PARALLEL=3

if [ $# -eq 0 ]; then
  echo "usage: $0 TARGET..." >&2
  exit 2
fi

for tool in yosys sby yosys-abc timeout python3; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") \
  || { echo "FAIL: design.json not read"; exit 1; }
cell_files="sim/AND2x2_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/ICGx1_ASAP7_75t_R.sv"

# Step of the trace's failed target, the reset cycle being step 0
trace_depth() {
  local step
  step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\).*/\1/p' "$1/logfile.txt" | sort -n | head -n 1)
  echo "${step:-?}"
}

# One target: writes $out/search_TARGET/result.txt
search() {
  local target=$1 start dir define status seconds
  start=$(date +%s)
  dir=$out/search_$target
  rm -rf "$dir"
  mkdir -p "$dir" || return
  case $target in
    entry7_bubble) define=ENTRY7_BUBBLE ;;
    entry9_read) define=ENTRY9_READ ;;
    entry3_bubble) define=ENTRY3_BUBBLE ;;
    *) echo "error $target: could not run, no such target" > "$dir/result.txt"; return ;;
  esac

  {
    echo "[options]"
    echo "mode bmc"
    echo "depth $SEARCH_DEPTH"
    echo "timeout $SEARCH_TIMEOUT"
    echo "multiclock off"
    echo
    echo "[engines]"
    echo "abc bmc3"
    echo
    echo "[script]"
    echo -n "read_slang -D FORMAL -D $define --top slb_search"
    for f in $rtl_files $cell_files; do echo -n " $(basename "$f")"; done
    echo " fakeram_256x64_blackbox.sv slb_search.sv"
    echo "prep -flatten -top slb_search"
    echo "formalff -declockgate"
    echo "cutpoint -blackbox"
    echo "cutpoint w:u_dut.rst w:u_dut.core_time w:u_dut.key w:u_dut.timeout w:u_dut.tick_select"
    echo "cutpoint w:u_dut.s6_ring_instance w:u_dut.s6_ring_healthy w:u_dut.s6_hit_healthy"
    echo "cutpoint w:u_dut.remove_valid w:u_dut.remove_instance"
    echo "cutpoint w:u_dut.ring_bubble_request w:u_dut.ring_clear_busy w:u_dut.credit_return"
    echo "cutpoint w:u_dut.s2_bank w:u_dut.s2_row w:u_dut.s2_signature w:u_dut.s2_slot w:u_dut.s2_chain"
    echo "cutpoint w:u_dut.s4_cfg_data w:u_dut.s6_cfg_data w:u_dut.s6_cfg_address w:u_dut.s6_cfg_op"
    echo "cutpoint w:u_dut.u_table.read_data w:u_dut.u_table.checked_word w:u_dut.u_table.pending_match"
    echo "cutpoint w:u_dut.u_table.u_sweeper.check_word w:u_dut.u_table.s4_signature w:u_dut.u_table.s5_signature"
    echo "cutpoint w:u_dut.u_table.clear_active"
    echo "opt_clean"
    echo "formalff -clk2ff -hierarchy -assume"
    echo
    echo "[files]"
    for f in $rtl_files $cell_files; do echo "$root/$f"; done
    echo "$here/fakeram_256x64_blackbox.sv"
    echo "$here/slb_search.sv"
  } > "$dir/search.sby"

  timeout $((SEARCH_TIMEOUT + 60)) sby -f -d "$dir/bmc" "$dir/search.sby" > "$dir/bmc.log" 2>&1
  status=none
  [ -f "$dir/bmc/status" ] && status=$(awk 'NR == 1 {print $1}' "$dir/bmc/status")
  seconds=$(( $(date +%s) - start ))
  case $status in
    FAIL)
      echo "trace $target: trace at step $(trace_depth "$dir/bmc") (the reset cycle is step 0), abc bmc3, ${seconds} s, see $dir/bmc/engine_0/trace.vcd" > "$dir/result.txt" ;;
    PASS)
      echo "bound $target: no trace within $SEARCH_DEPTH steps, abc bmc3, ${seconds} s; decides nothing" > "$dir/result.txt" ;;
    TIMEOUT|UNKNOWN)
      echo "bound $target: no trace before the limit of $SEARCH_TIMEOUT s ($(grep -o '^.*engine_0: *[0-9]* +' "$dir/bmc/logfile.txt" | tail -n 1 | sed 's/.*engine_0: *\([0-9]*\) +/\1/') steps done), abc bmc3, ${seconds} s; decides nothing" > "$dir/result.txt" ;;
    *)
      echo "error $target: could not run, sby status $status, see $dir/bmc.log, ${seconds} s" > "$dir/result.txt" ;;
  esac
}

running=0
for target in "$@"; do
  search "$target" &
  running=$((running + 1))
  if [ $running -ge $PARALLEL ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
for target in "$@"; do
  result=missing
  line="$target: could not run, no result"
  if [ -f "$out/search_$target/result.txt" ]; then
    read -r result line < "$out/search_$target/result.txt"
  fi
  echo "$line"
  [ "$result" = trace ] || failed=1
done

exit $failed
