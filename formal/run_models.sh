#!/bin/sh
# Usage: [MODEL_DIR=DIR] formal/run_models.sh [faults]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_DIR:-$(cd "$here/.." && pwd)/build/model}
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

# PROFILES OF THE PIPELINE MODEL

# The profiles share the model's code and differ only in the events they
# allow, so that each is checked within five minutes.
traffic="FLOWS=3 BUBBLES=false ERROR_FLIPS=0 RING_WRITES=0 REMOVALS=0 ADDITIONS=0 FLUSHES=0 RAW_WRITES=0"
drain="FLOWS=3 BUBBLES=true ERROR_FLIPS=0 RING_WRITES=0 REMOVALS=0 ADDITIONS=0 FLUSHES=0 RAW_WRITES=0"
binding="FLOWS=2 BUBBLES=false ERROR_FLIPS=0 RING_WRITES=1 REMOVALS=0 ADDITIONS=0 FLUSHES=0 RAW_WRITES=0"
health="FLOWS=2 BUBBLES=false ERROR_FLIPS=0 RING_WRITES=0 REMOVALS=1 ADDITIONS=0 FLUSHES=0 RAW_WRITES=0"
errors="FLOWS=2 BUBBLES=false ERROR_FLIPS=2 RING_WRITES=0 REMOVALS=0 ADDITIONS=0 FLUSHES=0 RAW_WRITES=0"
flush="FLOWS=2 BUBBLES=false ERROR_FLIPS=0 RING_WRITES=0 REMOVALS=0 ADDITIONS=0 FLUSHES=1 RAW_WRITES=0"
raw="FLOWS=2 BUBBLES=false ERROR_FLIPS=0 RING_WRITES=0 REMOVALS=0 ADDITIONS=0 FLUSHES=0 RAW_WRITES=2"

# RUNS

# One run a line: name, model, constants to change.
# Symmetry reduction renames flows within a trace, so the broken variants,
# which are read for their traces, are checked without it.
if [ "${1:-}" = faults ]; then
  mode=faults
  symmetry="--symmetry-reduction off"
  runs="fault_messages_release table_messages FAULT_RELEASE_AT_ISSUE=true
fault_messages_exclusion table_messages FAULT_NO_EXCLUSION=true
fault_messages_drop table_messages FAULT_NO_DROP=true
fault_messages_pending_match table_messages FAULT_NO_PENDING_MATCH=true
plan_messages_rebind table_messages FIX_REBIND_EXCLUSION=false
plan_messages_flush table_messages FIX_FLUSH_DROPS_SWEEP=false
fault_pipeline_release table_pipeline $traffic RELEASE=0
fault_pipeline_exclusion table_pipeline $traffic FAULT_NO_EXCLUSION=true
fault_pipeline_drop table_pipeline $traffic FAULT_NO_DROP=true
fault_pipeline_bypass table_pipeline $traffic FAULT_NO_BYPASS=true
fault_pipeline_bubble table_pipeline $drain FAULT_NO_BUBBLE=true
plan_pipeline_rebind table_pipeline $health FLOWS=3 FIX_REBIND_EXCLUSION=false
plan_pipeline_ring_health table_pipeline $health FIX_RING_HEALTH_BYPASS=false
plan_pipeline_restore table_pipeline $errors FIX_MATCH_RESTORING_WRITES=false
plan_pipeline_flush table_pipeline $flush FIX_FLUSH_DROPS_READS=false
fault_pipeline_slip table_pipeline $flush SLIP_BEHIND_FLUSH=true
fault_pipeline_sweep_waits table_pipeline $errors SWEEP_WAITS=true
plan_pipeline_raw_write table_pipeline $raw FIX_MATCH_RAW_WRITES=false"
else
  mode=check
  symmetry=""
  runs="messages table_messages
pipeline_traffic table_pipeline $traffic
pipeline_drain table_pipeline $drain
pipeline_binding table_pipeline $binding
pipeline_health table_pipeline $health
pipeline_errors table_pipeline $errors
pipeline_flush table_pipeline $flush
pipeline_raw table_pipeline $raw"
fi

# BUILD

# Copy the model with its constants changed, generate the verifier and
# compile it. A run that cannot be built leaves no binary.
build() {
  name=$1 model=$2
  shift 2
  rm -f "$out/$name"
  cp "$here/$model.m" "$out/$name.m" || return
  for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $const:\) [A-Za-z0-9]*;/\1 $value;/" "$out/$name.m"
    if ! grep -q "^  $const: $value;" "$out/$name.m"; then
      echo "no constant $const in $model.m" > "$out/$name.build.log"
      return
    fi
  done
  rumur --threads 4 $symmetry --output "$out/$name.c" "$out/$name.m" > "$out/$name.build.log" 2>&1 &&
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.build.log" 2>&1
}

# Four builds at a time.
started=0
while read -r name model settings; do
  build "$name" "$model" $settings &
  started=$((started + 1))
  if [ $((started % 4)) -eq 0 ]; then wait; fi
done <<EOF
$runs
EOF
wait

# CHECK

summary() {
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* in \([0-9]*\)s\./\1 states in \2 s/p' "$out/$1.log" | tail -n 1)
  problem=$(grep -A 2 'error trace for the error' "$out/$1.log" | sed -n '3s/^[[:space:]]*//p')
  echo "${states:-no state count}${problem:+, $problem}"
}

# A model passes only when its verifier exits cleanly and says so. A broken
# variant passes only when its verifier finds an error.
failed=0
while read -r name model settings; do
  if [ ! -x "$out/$name" ]; then
    echo "FAIL  $name  could not be built, see $out/$name.build.log"
    failed=1
    continue
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  found=no
  grep -q 'error trace for the error' "$out/$name.log" && found=yes
  clean=no
  grep -q 'No error found' "$out/$name.log" && clean=yes

  if [ $mode = check ]; then
    if [ $status -eq 0 ] && [ $clean = yes ]; then
      echo "PASS  $name  $(summary "$name")"
    elif [ $status -eq 124 ]; then
      echo "FAIL  $name  did not finish in 300 s"
      failed=1
    else
      echo "FAIL  $name  $(summary "$name"), see $out/$name.log"
      failed=1
    fi
  else
    if [ $status -eq 1 ] && [ $found = yes ]; then
      echo "CAUGHT  $name  $(summary "$name")"
    elif [ $status -eq 124 ]; then
      echo "MISSED  $name  did not finish in 300 s"
      failed=1
    else
      echo "MISSED  $name  status $status, see $out/$name.log"
      failed=1
    fi
  fi
done <<EOF
$runs
EOF

exit $failed
