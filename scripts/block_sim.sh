#!/usr/bin/env bash
set -euo pipefail

repo="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
libs="$flow_home/platforms/asap7/lib/NLDM"

test="" out="" netlist="" database="" part_netlist="" part_database=""
while getopts "t:o:n:d:m:p:" option; do
  case "$option" in
    t) test="$OPTARG" ;;
    o) out="$OPTARG" ;;
    n) netlist="$OPTARG" ;;
    d) database="$OPTARG" ;;
    m) part_netlist="$OPTARG" ;;
    p) part_database="$OPTARG" ;;
    *) exit 2 ;;
  esac
done
if [[ ( "$test" != xcheck && "$test" != bist ) || -z "$out" ]]; then
  echo "usage: block_sim.sh -t xcheck|bist -o DIR [-n NETLIST | -d DB] [-m NETLIST | -p DB]" >&2
  echo "  without -n or -d the top is its RTL, and without -m or -p the partition is" >&2
  exit 2
fi
for file in "$netlist" "$database" "$part_netlist" "$part_database"; do
  [[ -z "$file" || -s "$file" ]] || { echo "block_sim: $file not found" >&2; exit 1; }
done
mkdir -p "$out"
out="$(cd "$out" && pwd)"
rm -f "$out"/{top_rtl,partition_rtl,partition_ports,level,partition,stubs}.v "$out"/{build,run}.log
cd "$repo"

# NETLISTS
write_netlist() {
  local source="$1" target="$2"
  NETLIST_ODB="$source" NETLIST_OUT="$target" openroad -no_init -exit \
    <(printf 'read_db $::env(NETLIST_ODB)\nwrite_verilog $::env(NETLIST_OUT)\n') >"$target.log" 2>&1
  [[ -s "$target" ]] || { echo "block_sim: no netlist from $source" >&2; exit 1; }
}
if [[ -n "$database" ]]; then
  netlist="$out/level.v"
  write_netlist "$database" "$netlist"
fi
if [[ -n "$part_database" ]]; then
  part_netlist="$out/partition.v"
  write_netlist "$part_database" "$part_netlist"
fi

# RTL
# Icarus can't read the RTL as written (the tracker drives single bits of one vector from both
# assign and always_ff), so every level given as RTL is elaborated by Yosys first. The macros and
# the clock gate stay black boxes there and get the same models as in a netlist.
files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
elaborate() {
  local top="$1" target="$2"
  shift 2
  # The simulations check outputs, so the RTL's assertions are left to the bench and not converted
  yosys -q -l "$target.log" -p "read_slang $* --top $top --ignore-assertions \
      --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_128x64 \
      --blackboxed-module ICGx1_ASAP7_75t_R $extra_boxes; \
    hierarchy -top $top; proc; opt -nodffe -nosdff -purge; wreduce; opt_clean -purge; \
    write_verilog -noattr $target" >/dev/null \
    || { echo "block_sim: elaboration of $top failed, see $target.log" >&2; exit 1; }
}
models=(rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv tests/scan/asap7_icg.sv)
extra_boxes=""
levels=()
gates=()
if [[ -z "$netlist" && -z "$part_netlist" ]]; then
  elaborate torgau_rob "$out/top_rtl.v" $(files design.json) "${models[@]}"
  levels+=("$out/top_rtl.v")
elif [[ -z "$netlist" ]]; then
  # The partition netlist's own port list stands in for the store RTL as an empty black box.
  awk '/^module context_store/ { on = 1 } on && /^ *(wire|[A-Z])/ { exit } on { print }' \
    "$part_netlist" >"$out/partition_ports.v"
  echo "endmodule" >>"$out/partition_ports.v"
  extra_boxes="--empty-blackboxes"
  elaborate torgau_rob "$out/top_rtl.v" $(files design.json | tr ' ' '\n' | grep -v '^rtl/store/') \
    "$out/partition_ports.v" "${models[@]}"
  levels+=("$out/top_rtl.v")
else
  gates+=("$netlist")
fi
if [[ -n "$part_netlist" ]]; then
  gates+=("$part_netlist")
elif [[ -n "$netlist" ]]; then
  extra_boxes=""
  elaborate context_store "$out/partition_rtl.v" $(files designs/context_store.json) "${models[@]}"
  levels+=("$out/partition_rtl.v")
fi

# CELL MODELS
# Functions come from the kit's Liberty, as for the scan shift simulation. Cells without a model
# that have no pins (taps, fillers) get empty modules, and any other stops the run.
sources=("${models[@]}" "${levels[@]}" "${gates[@]}")
if [[ ${#gates[@]} -gt 0 ]]; then
  liberty=()
  for file in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_2*.lib*; do
    liberty+=("read_liberty -ignore_miss_func -ignore_miss_dir $file;")
  done
  yosys -q -p "${liberty[*]} write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1
  defined="$(cat "$out/cells.v" "${sources[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)"
  used="$(cat "${gates[@]}" | sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) [^ ]* *(.*/\1/p' | grep -v '^module$' | sort -u)"
  : >"$out/stubs.v"
  for master in $(comm -13 <(echo "$defined") <(echo "$used")); do
    if grep -qE "^ *$master +[^ ]+ +\( *\." "${gates[@]}"; then
      echo "block_sim: no model for $master" >&2
      exit 1
    fi
    echo "module $master; endmodule" >>"$out/stubs.v"
  done
  sources+=("$out/cells.v" "$out/stubs.v")
fi

# BUILD AND RUN
start=$SECONDS
status=0
if [[ "$test" == xcheck ]]; then
  iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb rtl/common/torgau_pkg.sv tests/xcheck/xcheck_tb.sv \
    tb/axi_master.sv "${sources[@]}" >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log" >&2; echo "block_sim: build failed" >&2; exit 1; }
  built=$SECONDS
  timeout 1800 vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1 || status=$?
else
  verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module bist_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Mdir "$out/obj" -o bist \
    rtl/common/torgau_pkg.sv tests/bist/bist_tb.sv tb/axi_master.sv tb/tap_master.sv "${sources[@]}" \
    >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log" >&2; echo "block_sim: build failed" >&2; exit 1; }
  built=$SECONDS
  timeout 1800 "$out/obj/bist" +verilator+rand+reset+2 +verilator+seed+7 >"$out/run.log" 2>&1 || status=$?
fi
grep -v '^- ' "$out/run.log"
echo "block_sim: $test, build $((built - start)) s, run $((SECONDS - built)) s"
if [[ $status -ne 0 ]] || grep -q "FAIL" "$out/run.log" || ! grep -q "^$test: PASS" "$out/run.log"; then
  echo "block_sim: $test FAIL" >&2
  exit 1
fi
