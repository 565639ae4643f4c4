#!/usr/bin/env bash
set -euo pipefail

repo="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
libs="$flow_home/platforms/asap7/lib/NLDM"

out="" database="" netlist="" chains=""
part_database="" part_netlist="" part_chains=""
while getopts "o:d:n:c:p:m:q:" option; do
  case "$option" in
    o) out="$OPTARG" ;;
    d) database="$OPTARG" ;;
    n) netlist="$OPTARG" ;;
    c) chains="$OPTARG" ;;
    p) part_database="$OPTARG" ;;
    m) part_netlist="$OPTARG" ;;
    q) part_chains="$OPTARG" ;;
    *) exit 2 ;;
  esac
done
if [[ -z "$out" || -z "$chains" || ( -z "$database" && -z "$netlist" ) ]]; then
  echo "usage: scan_shift_sim.sh -o DIR (-d DB | -n NETLIST) -c CHAINS [(-p DB | -m NETLIST) -q CHAINS]" >&2
  exit 2
fi
mkdir -p "$out"
out="$(cd "$out" && pwd)"

# NETLISTS
write_netlist() {
  local source="$1" target="$2"
  NETLIST_ODB="$source" NETLIST_OUT="$target" openroad -no_init -exit \
    <(printf 'read_db $::env(NETLIST_ODB)\nwrite_verilog $::env(NETLIST_OUT)\n') >"$target.log" 2>&1
  [[ -s "$target" ]] || { echo "scan_shift_sim: no netlist from $source" >&2; exit 1; }
}
if [[ -n "$database" ]]; then
  netlist="$out/level.v"
  write_netlist "$database" "$netlist"
fi
if [[ -n "$part_database" ]]; then
  part_netlist="$out/partition.v"
  write_netlist "$part_database" "$part_netlist"
fi
netlists=("$netlist")
if [[ -n "$part_netlist" ]]; then
  [[ -n "$part_chains" ]] || { echo "scan_shift_sim: a partition netlist needs its chains (-q)" >&2; exit 2; }
  netlists+=("$part_netlist")
fi

# CELL MODELS
# Functions come from the kit's Liberty. The clock gate has none there, so its model is our own.
liberty=()
for file in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_2*.lib*; do
  liberty+=("read_liberty -ignore_miss_func -ignore_miss_dir $file;")
done
yosys -q -p "${liberty[*]} write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1
sources=("$out/cells.v" "$repo/tests/scan/asap7_icg.sv" "$repo/rtl/macros/fakeram7_64x256.sv"
         "$repo/rtl/macros/fakeregfile_128x64.sv" "${netlists[@]}")

# Taps and other cells without pins get empty modules, and any other missing model stops the run
defined="$(cat "${sources[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)"
used="$(cat "${netlists[@]}" | sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) [^ ]* *(.*/\1/p' | grep -v '^module$' | sort -u)"
: >"$out/stubs.v"
for master in $(comm -13 <(echo "$defined") <(echo "$used")); do
  if grep -qE "^ *$master +[^ ]+ +\( *\." "${netlists[@]}"; then
    echo "scan_shift_sim: no model for $master" >&2
    exit 1
  fi
  echo "module $master; endmodule" >>"$out/stubs.v"
done
sources+=("$out/stubs.v")

# CHAIN TABLE
# A partition's chain j is chain 16s+j of the top for the copy u_store<s>.
awk '$1 == "CHAIN" { print $2, $5, $7 }' "$chains" >"$out/chains.tab"
defines=(+define+SCAN_PORTS=16)
if [[ -n "$part_netlist" ]]; then
  for store in 0 1 2 3; do
    awk -v base=$((16 * store)) '$1 == "CHAIN" { print base + $2, $5, $7 }' "$part_chains" >>"$out/chains.tab"
  done
  defines=(+define+SCAN_PORTS=80 +define+SCAN_TOP)
fi
[[ -s "$out/chains.tab" ]] || { echo "scan_shift_sim: no chains in $chains" >&2; exit 1; }

# BUILD AND RUN
start=$(date +%s)
verilator --binary --timing -j 4 --top-module scan_shift_tb "${defines[@]}" \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  -Mdir "$out/obj" -o scan_shift \
  "$repo/tests/scan/scan_shift_tb.sv" "${sources[@]}" >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log" >&2; echo "scan_shift_sim: build failed" >&2; exit 1; }
built=$(date +%s)
status=0
"$out/obj/scan_shift" +chains="$out/chains.tab" +verilator+rand+reset+2 +verilator+seed+7 \
  >"$out/run.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$out/run.log"
echo "scan_shift_sim: build $((built - start)) s, run $((finished - built)) s"
if [[ $status -ne 0 ]] || ! grep -q "^scan shift: PASS" "$out/run.log"; then
  echo "scan_shift_sim: FAIL" >&2
  exit 1
fi
