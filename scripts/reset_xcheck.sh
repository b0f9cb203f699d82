#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The simulator's command line comes from the make include, up to and
# including its file-list option, and the list is added at its end.
simulate=${RESET_XCHECK_SIMULATE:-}
rtl_dir=rtl
netlist=
out=build/checks/xcheck/rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --simulate) simulate=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "reset_xcheck.sh: unknown argument $1"; exit 2 ;;
  esac
done

if [ -z "$simulate" ]; then
  echo "reset xcheck: FAIL, no simulator command (set RESET_XCHECK_SIMULATE or --simulate)"
  exit 1
fi
mkdir -p "$out"
list="$out/files.f"

# SOURCES
# The RTL takes our own models of the cells it instantiates. A netlist takes
# every cell from the kit's models and only the SRAM model of ours.
if [ -z "$netlist" ]; then
  [ -f "$rtl_dir/slb_pkg.sv" ] || { echo "reset xcheck: FAIL, no RTL in $rtl_dir"; exit 1; }
  {
    echo "$rtl_dir/slb_pkg.sv"
    find "$rtl_dir" -maxdepth 1 -name '*.sv' ! -name slb_pkg.sv | sort
    ls sim/*.sv
  } > "$list"
  view="RTL in $rtl_dir"
else
  [ -f "$netlist" ] || { echo "reset xcheck: FAIL, missing $netlist"; exit 1; }
  python3 scripts/kit_cells.py --out "$out/asap7_cells.v" > "$out/cells.log" \
    || { cat "$out/cells.log"; echo "reset xcheck: FAIL, no cell library"; exit 1; }
  printf '%s\n' "$out/asap7_cells.v" sim/fakeram_256x64.sv "$netlist" > "$list"
  view="netlist $netlist"
fi
echo scripts/reset_xcheck_tb.sv >> "$list"

# RUN
status=0
timeout 600 $simulate "$list" > "$out/run.log" 2>&1 || status=$?
grep -E "^(both resets:|core reset:|unknown:|scan_out not low:|watched |last unknown )" "$out/run.log" || true
last=$(grep -E "reset xcheck: (pass|FAIL)" "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "reset xcheck: pass" ]; then
  grep -m 5 -iE "error|fatal" "$out/run.log" || tail -n 5 "$out/run.log"
  echo "reset xcheck: FAIL on the $view (exit $status), see $out/run.log"
  exit 1
fi
echo "reset xcheck: pass on the $view"
