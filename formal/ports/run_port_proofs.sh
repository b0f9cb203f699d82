#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${PORT_DIR:-$root/build/ports}
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1

mode=proof
if [ "${1:-}" = --case ]; then
  mode=case
  shift
  if [ $# -eq 0 ]; then
    echo "usage: $0 [--case NAME...]" >&2
    exit 2
  fi
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--case NAME...]" >&2
  exit 2
fi

for tool in git yosys sby yosys-abc patch timeout; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

# RTL BEFORE THE PORT RULE
# Both versions are read with the current package and gate cell, so these
# must not have changed since the previous commit.
PREVIOUS=${PORT_PREVIOUS:-85cb43e}
git -C "$root" rev-parse --verify -q "$PREVIOUS^{commit}" >/dev/null \
  || { echo "FAIL: commit $PREVIOUS not found"; exit 1; }
if ! git -C "$root" diff --quiet "$PREVIOUS" -- rtl/slb_pkg.sv rtl/slb_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv; then
  echo "FAIL: rtl/slb_pkg.sv, rtl/slb_clock_gate.sv or sim/ICGx1_ASAP7_75t_R.sv changed since $PREVIOUS"
  exit 1
fi

PROVE_TIMEOUT=900
PARALLEL=2
EGRESS_DATA_BITS=8

# Last frame that pdr reached, from its log
pdr_frame() {
  sed -n 's/^ *\([0-9][0-9]*\) :.*/\1/p' "$1/engine_0/logfile.txt" 2>/dev/null | tail -n 1
}

# One check, which leaves its verdict and line in $out/JOB/result.txt
check() {
  local job=$1 module=$2 patchfile=${3:-} dir start status seconds line frame
  dir=$out/$job
  start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir/src/rtl" || return

  # PREVIOUS VERSION
  if ! git -C "$root" show "$PREVIOUS:rtl/slb_$module.sv" > "$dir/previous.sv" 2> "$dir/git.log"; then
    echo "error $job: could not run, rtl/slb_$module.sv not in $PREVIOUS" > "$dir/result.txt"
    return
  fi
  case $module in
    ingress)
      sed 's/^module slb_ingress$/module slb_ingress_prev/' "$dir/previous.sv" > "$dir/slb_ingress_prev.sv" ;;
    egress)
      # Narrowed data ports and word
      if [ "$(grep -c '\[255:0\]' "$dir/previous.sv")" -ne 2 ] \
         || [ "$(grep -c '= 256 + 11 + 3;' "$dir/previous.sv")" -ne 1 ]; then
        echo "error $job: could not run, the data width of the previous version is not where expected" > "$dir/result.txt"
        return
      fi
      sed -e 's/^module slb_egress #(/module slb_egress_prev #(/' \
          -e "s/\[255:0\]/[$((EGRESS_DATA_BITS - 1)):0]/g" \
          -e "s/= 256 + 11 + 3;/= $EGRESS_DATA_BITS + 11 + 3;/" \
          "$dir/previous.sv" > "$dir/slb_egress_prev.sv"
      if grep -q '25[56]' "$dir/slb_egress_prev.sv"; then
        echo "error $job: could not run, a width of 256 is left in the narrowed copy" > "$dir/result.txt"
        return
      fi ;;
  esac
  if ! grep -q "^module slb_${module}_prev" "$dir/slb_${module}_prev.sv"; then
    echo "error $job: could not run, no renamed module in the previous version" > "$dir/result.txt"
    return
  fi

  # NEW VERSION, WITH THE CASE'S PATCH
  cp "$root/rtl/slb_$module.sv" "$dir/src/rtl/" || return
  if [ -n "$patchfile" ]; then
    if [ ! -f "$patchfile" ] || ! patch -s -p1 -d "$dir/src" < "$patchfile" > "$dir/patch.log" 2>&1; then
      echo "error $job: could not run, the patch does not apply (see $dir/patch.log)" > "$dir/result.txt"
      return
    fi
    if cmp -s "$dir/src/rtl/slb_$module.sv" "$root/rtl/slb_$module.sv"; then
      echo "error $job: could not run, the patch changes nothing" > "$dir/result.txt"
      return
    fi
  fi

  # THE CHECK
  local parameters=""
  [ "$module" = egress ] && parameters="-G DATA_BITS=$EGRESS_DATA_BITS"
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
    echo "read_slang -D FORMAL --top ${module}_miter $parameters slb_pkg.sv ICGx1_ASAP7_75t_R.sv slb_clock_gate.sv slb_${module}_prev.sv slb_$module.sv ${module}_miter.sv"
    echo "prep -flatten -top ${module}_miter"
    echo "formalff -declockgate"
    echo "formalff -clk2ff -hierarchy -assume"
    echo
    echo "[files]"
    echo "$root/rtl/slb_pkg.sv"
    echo "$root/sim/ICGx1_ASAP7_75t_R.sv"
    echo "$root/rtl/slb_clock_gate.sv"
    echo "$dir/slb_${module}_prev.sv"
    echo "$dir/src/rtl/slb_$module.sv"
    echo "$here/${module}_miter.sv"
  } > "$dir/miter.sby"

  timeout $((PROVE_TIMEOUT + 60)) sby -f -d "$dir/prove" "$dir/miter.sby" > "$dir/prove.log" 2>&1
  status=none
  [ -f "$dir/prove/status" ] && status=$(awk 'NR == 1 {print $1}' "$dir/prove/status")
  seconds=$(( $(date +%s) - start ))

  case $status in
    PASS)
      line="proved $job: proved equivalent at the ports, abc pdr (unbounded), ${seconds} s" ;;
    FAIL)
      local step asserts
      step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\).*/\1/p' "$dir/prove/logfile.txt" | sort -n | head -n 1)
      asserts=$(sed -n "s/.*summary: *failed assertion ${module}_miter\.\([A-Za-z0-9_]*\) .*/\1/p" "$dir/prove/logfile.txt" | sort -u | paste -sd, -)
      line="trace $job: trace, ports differ at step ${step:-?} (reset is step 0) in ${asserts:-?}, abc pdr, ${seconds} s, $dir/prove/engine_0/trace.vcd" ;;
    none|ERROR)
      line="error $job: could not run, sby status $status, see $dir/prove.log, ${seconds} s" ;;
    *)
      frame=$(pdr_frame "$dir/prove")
      line="undecided $job: undecided, abc pdr $status at frame ${frame:-?} (limit $PROVE_TIMEOUT s), ${seconds} s" ;;
  esac
  echo "$line" > "$dir/result.txt"
}

# JOBS
jobs=()
if [ $mode = proof ]; then
  jobs=(ingress egress)
else
  for name in "$@"; do
    jobs+=("$name")
  done
fi

running=0
for job in "${jobs[@]}"; do
  module=${job%%_*}
  patchfile=""
  [ $mode = case ] && patchfile=$root/tests/cases/port_$job.patch
  if [ "$module" != ingress ] && [ "$module" != egress ]; then
    mkdir -p "$out/$job"
    echo "error $job: could not run, a case name starts with ingress_ or egress_" > "$out/$job/result.txt"
    continue
  fi
  check "$job" "$module" "$patchfile" &
  running=$((running + 1))
  if [ $running -ge $PARALLEL ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# RESULTS
failed=0
for job in "${jobs[@]}"; do
  result=missing
  line="$job: could not run, no result"
  if [ -f "$out/$job/result.txt" ]; then
    read -r result line < "$out/$job/result.txt"
  fi
  echo "$line"
  if [ $mode = proof ] && [ "$result" != proved ]; then
    failed=1
  fi
  if [ $mode = case ] && [ "$result" != trace ]; then
    echo "$job: expected a trace, got $result"
    failed=1
  fi
done

exit $failed
