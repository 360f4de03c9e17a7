#!/usr/bin/env bash
# usage: tb/dispatcher/run.sh short | full | mutant | one SEED CONTEXTS [PACKETS [SETS [LINK_RESTARTS [RESTART_FROM]]]]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/dispatcher
logs=$build/logs
mkdir -p "$logs"

mode=${1:-short}
[ $# -gt 0 ] && shift

abort() {
  echo "dispatcher: $*"
  exit 1
}

for tool in verilator timeout awk; do
  command -v $tool >/dev/null || abort "$tool not found"
done
jobs=${TB_JOBS:-$(nproc)}

# rows are seed, contexts, packets, crowded sets, link restarts and the
# percentage of the packets before which no link restart or core reset comes
case "$mode" in
  short | mutant)
    rows=("1 2 4000 2 1 10" "2 5 4000 2 1 10" "3 12 4000 2 1 10" "4 24 4000 2 1 10" "5 40 4000 2 1 10"
          "6 12 4000 4 2 10" "7 40 4000 8 1 10" "8 24 4000 3 2 10")
    limit=300
    ;;
  full)
    # the last row's first epoch holds more than 65,536 packets, so its
    # sequence numbers wrap
    rows=("1 2 20000 2 2 10" "1 5 20000 2 2 10" "1 12 20000 2 2 10" "1 24 20000 2 2 10" "1 40 20000 2 2 10"
          "2 12 20000 4 3 10" "2 40 20000 8 3 10" "3 24 150000 3 2 50")
    limit=1800
    ;;
  one)
    [ $# -ge 2 ] || abort "one needs a seed and a context count"
    rows=("$1 $2 ${3:-4000} ${4:-2} ${5:-1} ${6:-10}")
    limit=1800
    ;;
  *)
    abort "unknown mode $mode"
    ;;
esac

monitor=$root/tb/checks/dispatch_rules_monitor.sv
[ -f "$monitor" ] || abort "$monitor is missing"
sources=$(grep -E '^rtl/(common/(kk_pkg|block_ram_sdp)|core/dispatch)' "$root/rtl/files.f" | sed "s|^|$root/|")
[ "$(wc -w <<<"$sources")" -ge 7 ] || abort "rtl/files.f lists no dispatcher sources"

rm -rf "$build/obj" "$build/results"
mkdir -p "$build/results"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal --top-module dispatcher_tb \
    -Mdir "$build/obj" $sources "$root/sim/prims/DP16KD.sv" "$monitor" "$root/tb/dispatcher/tag_reference.sv" \
    "$root/tb/dispatcher/dispatcher_tb.sv" -o dispatcher_tb \
    >"$logs/build.log" 2>&1; then
  grep -m 20 "%Error" "$logs/build.log"
  abort "dispatcher_tb does not build, see $logs/build.log"
fi

for index in "${!rows[@]}"; do
  read -r seed contexts packets sets restarts restart_from <<<"${rows[$index]}"
  (
    name="seed$seed.contexts$contexts.packets$packets.sets$sets"
    log=$logs/$name.log
    start=$(date +%s.%N)
    timeout "$limit" "$build/obj/dispatcher_tb" +seed="$seed" +contexts="$contexts" +packets="$packets" \
      +sets="$sets" +link_restarts="$restarts" +restart_from="$restart_from" +verilator+error+limit+1000 >"$log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    counts=$(grep -m 1 -E '^dispatcher_tb: [0-9]+ packets, ' "$log" | sed 's/^dispatcher_tb: //')
    rules=$(grep -m 1 -E '^dispatch rules: [0-9]+ dispatches, .* [0-9]+ violations$' "$log")
    events=$(grep -m 1 -E '^dispatcher_tb: events: ' "$log" | sed 's/^dispatcher_tb: //')
    tags=$(grep -m 1 -E '^tag reference: [0-9]+ operations, .* [0-9]+ mismatches$' "$log")
    if [ $status = 0 ] && grep -q "^dispatcher_tb : passed" "$log" && ! grep -q -E "%Error|VIOLATION|^FAIL" "$log" \
        && [ -n "$counts" ] && [ -n "$rules" ] && [ -n "$events" ] && [ -n "$tags" ]; then
      echo "pass $name: $counts; $rules; $seconds s"
      echo "    $events"
      echo "    $tags"
    else
      [ $status = 124 ] && echo "FAIL $name: timed out after $limit s, see $log" \
        || echo "FAIL $name (exit $status, $seconds s), see $log"
      [ -z "$counts" ] && echo "    no count line"
      [ -z "$rules" ] && echo "    no dispatch rules line"
      [ -z "$events" ] && echo "    no events line"
      [ -z "$tags" ] && echo "    no tag reference line"
      grep -m 8 -E "FAIL|%Error|VIOLATION" "$log" | sed 's/^/    /'
    fi
  ) >"$build/results/$index" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

passed=0
failed=0
for index in "${!rows[@]}"; do
  if [ -s "$build/results/$index" ]; then
    cat "$build/results/$index"
  else
    echo "FAIL row ${rows[$index]}: no result"
  fi
  if grep -q "^pass " "$build/results/$index" 2>/dev/null; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "dispatcher: $passed of ${#rows[@]} runs passed"
[ "$failed" = 0 ]
