#!/usr/bin/env bash
set -euo pipefail

repo="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$repo/build/units}"
jobs="${UNIT_JOBS:-4}"
command -v verilator >/dev/null || { echo "unit_benches: verilator not found" >&2; exit 1; }
mkdir -p "$out"
out="$(cd "$out" && pwd)"
rm -f "$out"/*.log
cd "$repo"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
models=(rtl/macros/*.sv tests/scan/asap7_icg.sv)
mapfile -t helpers < <(ls tests/unit/*.sv | grep -v '_tb\.sv$')
benches=()
for bench in tests/unit/*_tb.sv; do
  benches+=("$(basename "$bench" .sv)")
done

# RUNS
# A bench that takes a test name or a seed runs once per line here, any other bench once as it is.
runs=(
  "context_store_tb +test=traffic +seed=1"
  "context_store_tb +test=traffic +east=1 +seed=2"
  "context_store_tb +test=done_order"
  "context_store_tb +test=done_order +east=1"
  "context_store_tb +test=rate"
  "context_store_tb +test=rate +east=1"
  "context_store_tb +test=bist"
  "context_store_tb +test=read_hold"
  "context_store_tb +test=read_hold +east=1"
  "order_tracker_tb +seed=1"
  "order_tracker_tb +seed=2"
)

# BUILD
# Several benches carry no timescale of their own and count in nanoseconds, as the top bench does.
build_bench() {
  local name="$1"
  rm -rf "$out/$name" "$out/$name.built"
  if verilator --binary --timing --assert -j 1 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$out/$name" -o "$name" \
      "${rtl[@]}" "${models[@]}" "${helpers[@]}" "tests/unit/$name.sv" >"$out/$name.build.log" 2>&1; then
    touch "$out/$name.built"
  fi
}

start=$SECONDS
for name in "${benches[@]}"; do
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n || true
  done
  build_bench "$name" &
done
wait
built=$SECONDS

# RUN
total=0
failed=0
for name in "${benches[@]}"; do
  mapfile -t arguments < <(printf '%s\n' "${runs[@]}" | awk -v bench="$name" '$1 == bench { $1 = ""; print substr($0, 2) }')
  [[ ${#arguments[@]} -gt 0 ]] || arguments=("")
  for argument in "${arguments[@]}"; do
    total=$((total + 1))
    label="$name${argument:+ $argument}"
    log="$out/$(echo "$label" | tr -s ' +=' '_').log"
    result=PASS
    if [[ ! -e "$out/$name.built" ]]; then
      result="FAIL build"
      log="$out/$name.build.log"
    else
      status=0
      # shellcheck disable=SC2086
      timeout 300 "$out/$name/$name" $argument >"$log" 2>&1 || status=$?
      if [[ $status -ne 0 ]]; then
        result="FAIL exit $status"
      elif grep -qE 'FAIL|ERROR|%Error|Assertion failed' "$log"; then
        result="FAIL in log"
      elif ! grep -qE '(^|[ :])PASS$' "$log"; then
        result="FAIL no PASS line"
      fi
    fi
    printf '%-48s %s\n' "$label" "$result"
    if [[ "$result" != PASS ]]; then
      failed=$((failed + 1))
      grep -E '%Error|FAIL|ERROR' "$log" 2>/dev/null | head -5 | sed 's/^/    /' || true
    fi
  done
done
echo "unit_benches: $total runs of ${#benches[@]} benches, $failed failed, build $((built - start)) s, runs $((SECONDS - built)) s"
[[ $total -gt 0 && $failed -eq 0 ]]
