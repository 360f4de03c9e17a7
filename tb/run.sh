#!/usr/bin/env bash
# usage: tb/run.sh ci | all | mutant | engine | coverage [percent] | netlist | rates | sdram-rates | selftest | scenario ...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
logs=$build/logs
mkdir -p "$logs"

mode=${1:-ci}
[ $# -gt 0 ] && shift

passed=0
failed=0
coverage_directory=""
dispatch_rules=1

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ]
  exit $?
}

abort() {
  echo "run.sh: $*"
  failed=$((failed + 1))
  finish
}

for tool in verilator verilator_coverage python3 timeout awk; do
  command -v $tool >/dev/null || abort "$tool not found"
done
jobs=${TB_JOBS:-$(nproc)}
verilate=(verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal)

# model self-checks: each must pass, and each broken variant must fail
check_model() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$build/$name"
  if ! "${verilate[@]}" --top-module "$top" -Mdir "$build/$name/obj" "$@" -o "$name" \
      >"$logs/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $logs/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  if timeout 300 "$build/$name/obj/$name" >"$logs/$name.log" 2>&1 && grep -q "^$name : passed" "$logs/$name.log" \
      && ! grep -q "%Error" "$logs/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

expect_failure() {
  local name=$1 variant=$2
  if [ ! -x "$build/$name/obj/$name" ]; then
    echo "FAIL $name +$variant: no binary"
    failed=$((failed + 1))
  elif timeout 300 "$build/$name/obj/$name" +violate="$variant" +break="$variant" >"$logs/$name.$variant.log" 2>&1; then
    echo "FAIL $name +$variant: the broken variant passed"
    failed=$((failed + 1))
  else
    echo "pass $name +$variant fails as it must"
    passed=$((passed + 1))
  fi
}

# proofs: every task must finish with PASS
check_proof() {
  local name=$1 tasks=$2
  command -v sby >/dev/null || { echo "FAIL $name: sby not found"; failed=$((failed + 1)); return; }
  mkdir -p "$build/formal"
  if (cd "$root/tb/formal" && timeout 900 sby -f --prefix "$build/formal/$name" "$name.sby") >"$logs/$name.log" 2>&1 \
      && [ "$(grep -c "DONE (PASS, rc=0)" "$logs/$name.log")" = "$tasks" ]; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

# the block RAM check with the first two banks of the wrapper swapped on the
# write side must fail
swapped_banks_check() {
  local name=block_ram_sdp_swapped
  mkdir -p "$build/$name"
  sed 's/assign bank_in = written\[18\*bank +: 18\];/assign bank_in = written[18*(bank < 2 ? 1 - bank : bank) +: 18];/' \
    "$root/rtl/common/block_ram_sdp.sv" >"$build/$name/block_ram_sdp.sv"
  if cmp -s "$root/rtl/common/block_ram_sdp.sv" "$build/$name/block_ram_sdp.sv"; then
    echo "FAIL $name: the bank swap did not apply to rtl/common/block_ram_sdp.sv"
    failed=$((failed + 1))
  elif ! "${verilate[@]}" --top-module block_ram_sdp_check -Mdir "$build/$name/obj" "$build/$name/block_ram_sdp.sv" \
      "$root/sim/prims/DP16KD.sv" "$root/rtl/engine/engine_packet_ram.sv" "$root/sim/prims/PDPW16KD.sv" \
      "$root/tb/unit/block_ram_sdp_check.sv" -o "$name" >"$logs/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $logs/$name.build.log"
    failed=$((failed + 1))
  elif timeout 300 "$build/$name/obj/$name" >"$logs/$name.log" 2>&1 || ! grep -q "^block_ram_sdp_check : FAILED" "$logs/$name.log"; then
    echo "FAIL $name: the swapped banks passed, see $logs/$name.log"
    failed=$((failed + 1))
  else
    echo "pass $name fails as it must ($(grep -m 1 "width" "$logs/$name.log" | sed 's/^ *//'))"
    passed=$((passed + 1))
  fi
}

self_checks() {
  check_model sdram_check sdram_check "$root/tb/models/sdram_model.sv" "$root/tb/selftest/sdram_check.sv"
  for variant in power init mode trcd twr trp tras trfc refresh; do expect_failure sdram_check $variant; done

  check_model link_check link_check "$root/rtl/common/kk_pkg.sv" "$root/tb/models/link_serializer.sv" \
    "$root/tb/models/link_deserializer.sv" "$root/tb/models/host_link_model.sv" "$root/tb/selftest/link_check.sv"
  for variant in sequence verdict_crc credit code no_ready card_centred host_edge card_lane card_lane_early; do
    expect_failure link_check $variant
  done

  check_model qspi_check qspi_check "$root/tb/models/qspi_host.sv" "$root/tb/selftest/qspi_check.sv"
  expect_failure qspi_check late

  check_model dispatch_rules_check dispatch_rules_check "$root/rtl/common/kk_pkg.sv" \
    "$root/tb/checks/dispatch_rules_monitor.sv" "$root/tb/selftest/dispatch_rules_check.sv"
  for variant in busy_flow fill_busy load_early skip_after_stop skip_other_flow skip_loads skip_late \
      skip_after_eviction job_order verdict_order stale_line load_filling; do
    expect_failure dispatch_rules_check $variant
  done

  rules_line_check

  check_model async_fifo_check async_fifo_check "$root/rtl/common/async_fifo.sv" "$root/tb/unit/async_fifo_check.sv"
  check_proof async_fifo_flush 2

  check_model block_ram_sdp_check block_ram_sdp_check "$root/rtl/common/block_ram_sdp.sv" "$root/sim/prims/DP16KD.sv" \
    "$root/rtl/engine/engine_packet_ram.sv" "$root/sim/prims/PDPW16KD.sv" "$root/tb/unit/block_ram_sdp_check.sv"
  swapped_banks_check
}

# scenario lines: name, vectors, set, limit in seconds, plusargs
scenario_lines() {
  local set=$1
  shift
  awk -v set="$set" -v names=" $* " '
    /^[ \t]*(#|$)/ { next }
    NF < 4 { print "run.sh: scenarios.txt line " NR " does not parse" > "/dev/stderr"; bad = 1; next }
    $3 != "ci" && $3 != "all" { print "run.sh: scenarios.txt line " NR ": set " $3 " is neither ci nor all" > "/dev/stderr"; bad = 1; next }
    set == "named" { if (index(names, " " $1 " ")) { print; found[$1] = 1 } ; next }
    set == "all" || $3 == set { print }
    END {
      if (set == "named") { split(names, wanted, " "); for (i in wanted) if (!(wanted[i] in found)) { print "run.sh: no scenario " wanted[i] > "/dev/stderr"; bad = 1 } }
      exit bad
    }
  ' "$root/tb/scenarios.txt"
}

write_vectors() {
  local directory=$1
  shift
  mkdir -p "$directory"
  if ! PYTHONPATH=$root/sw python3 -m kkdpi.vectors --out "$directory" "$@" >"$logs/vectors.log" 2>&1; then
    cat "$logs/vectors.log"
    abort "kkdpi.vectors did not run, see $logs/vectors.log"
  fi
}

# rtl/files.f, then the primitive models and the testbench
rtl_sources() {
  local line
  while read -r line; do
    case $line in ''|'#'*) continue ;; esac
    [ -f "$root/$line" ] || { echo "run.sh: $line in rtl/files.f does not exist" >&2; return 1; }
    echo "$root/$line"
  done <"$root/rtl/files.f"
}

build_testbench() {
  local object=$1
  shift
  local sources
  sources=$(rtl_sources) || abort "rtl/files.f names a missing file"
  mkdir -p "$(dirname "$object")"
  # shellcheck disable=SC2086
  if ! "${verilate[@]}" --top-module kk_tb -Mdir "$object" +incdir+"$root/tb" "$@" $sources "$root"/sim/prims/*.sv \
      "$root"/tb/models/*.sv "$root"/tb/checks/*.sv "$root/tb/kk_tb.sv" -o kk_tb >"$object.build.log" 2>&1; then
    grep -m 20 "%Error" "$object.build.log"
    abort "kk_tb does not build, see $object.build.log"
  fi
}

# The dispatch rule monitor's count line must be in every log, with no
# violation, and 0 dispatches pass only where the plusargs say that the run
# dispatches nothing. Prints the line or what is wrong with it.
rules_line() {
  local log=$1 line
  shift
  line=$(grep -E "^dispatch rules: [0-9]+ dispatches, [0-9]+ loads, [0-9]+ skipped loads, [0-9]+ fills, [0-9]+ evictions, [0-9]+ verdicts checked, [0-9]+ violations$" "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "no dispatch rules line"
    return 1
  fi
  echo "$line"
  [[ $line =~ \ 0\ violations$ ]] || return 1
  if [[ $line =~ :\ 0\ dispatches ]] && [[ ! " $* " =~ \ \+(expect_no_dispatch|expect_deskew_failure=[^ ]*|expect_host_deskew_failure=[^ ]*)\  ]]; then
    echo "    no dispatch, and none of +expect_no_dispatch, +expect_deskew_failure and +expect_host_deskew_failure given"
    return 1
  fi
}

# the count line check, on logs that must pass it (good) and logs that must fail it
rules_line_check() {
  local directory=$build/rules_line name text arguments
  mkdir -p "$directory"
  while IFS='|' read -r name text arguments; do
    printf '%b\n' "$text" >"$directory/$name.log"
    # shellcheck disable=SC2086
    if [[ $name == good* ]] && rules_line "$directory/$name.log" $arguments >/dev/null; then
      echo "pass rules_line +$name"
      passed=$((passed + 1))
    elif [[ $name != good* ]] && ! rules_line "$directory/$name.log" $arguments >/dev/null; then
      echo "pass rules_line +$name fails as it must"
      passed=$((passed + 1))
    else
      echo "FAIL rules_line +$name"
      failed=$((failed + 1))
    fi
  done <<'EOF'
good|dispatch rules: 3 dispatches, 1 loads, 2 skipped loads, 1 fills, 0 evictions, 3 verdicts checked, 0 violations|+timeout_us=10
missing|kk_tb: 0 verdicts matched\n1 passed, 0 failed|+timeout_us=10
violation|dispatch rules: 3 dispatches, 1 loads, 2 skipped loads, 1 fills, 0 evictions, 3 verdicts checked, 1 violations|
no_dispatch|dispatch rules: 0 dispatches, 0 loads, 0 skipped loads, 0 fills, 0 evictions, 0 verdicts checked, 0 violations|+timeout_us=10
good_no_dispatch|dispatch rules: 0 dispatches, 0 loads, 0 skipped loads, 0 fills, 0 evictions, 0 verdicts checked, 0 violations|+timeout_us=10 +expect_no_dispatch
good_deskew_failure|dispatch rules: 0 dispatches, 0 loads, 0 skipped loads, 0 fills, 0 evictions, 0 verdicts checked, 0 violations|+expect_deskew_failure=04
good_host_deskew_failure|dispatch rules: 0 dispatches, 0 loads, 0 skipped loads, 0 fills, 0 evictions, 0 verdicts checked, 0 violations|+expect_host_deskew_failure=20
truncated|dispatch rules: 3 dispatches, 1 loads, 2 skipped loads|
EOF
}

# one scenario, run in the background; the result line goes to its own file
run_scenario() {
  local binary=$1 vectors=$2 name=$3 vector=$4 limit=$5
  shift 5
  local log=$logs/$name.log result=$build/results.$mode/$name start status summary argument rules
  local settings=() plusargs=()
  start=$(date +%s)

  # settings such as frames=2000 or seed=2 give the scenario its own vectors
  for argument in "$@"; do
    case $argument in
      +*) plusargs+=("$argument") ;;
      *=*) settings+=("$argument") ;;
      *) echo "FAIL $name: argument $argument is neither a plusarg nor a setting" >"$result"; return ;;
    esac
  done
  set -- "${plusargs[@]}"
  if [ ${#settings[@]} -gt 0 ]; then
    vectors=$build/vectors/$name
    if ! PYTHONPATH=$root/sw python3 "$root/tb/variant_vectors.py" --out "$vectors" "$vector" "${settings[@]}" \
        >"$logs/$name.vectors.log" 2>&1; then
      echo "FAIL $name: no vectors, see $logs/$name.vectors.log" >"$result"
      return
    fi
  fi

  if [ ! -f "$vectors/$vector.frames" ]; then
    echo "FAIL $name: $vectors/$vector.frames is missing" >"$result"
    return
  fi
  [ -n "$coverage_directory" ] && set -- "$@" +verilator+coverage+file+"$coverage_directory/$name.dat"
  timeout "$limit" "$binary" +vectors="$vectors/$vector" +verilator+error+limit+1000 "$@" >"$log" 2>&1
  status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  # an assertion in the design reports with %Error and lets the run go on
  if grep -q "%Error" "$log"; then
    summary="${summary:+$summary, }$(grep -c "%Error" "$log") assertion errors"
    status=1
  fi

  if [ "$dispatch_rules" = 1 ]; then
    rules=$(rules_line "$log" "$@") || status=1
    summary="${summary:+$summary; }${rules//$'\n'/,}"
  fi

  if [ $status = 0 ] && [[ $summary =~ ^[0-9]+\ passed,\ 0\ failed($|;) ]]; then
    echo "pass $name ($(($(date +%s) - start)) s, $summary)" >"$result"
  else
    [ $status = 124 ] && summary="time-out after $limit s"
    {
      echo "FAIL $name ($(($(date +%s) - start)) s, exit $status, ${summary:-no summary line}), see $log"
      grep -m 4 -E "FAIL|error" "$log" | sed 's/^/    /'
    } >"$result"
  fi
}

run_scenarios() {
  local binary=$1 vectors=$2 lines=$3
  shift 3
  local name vector set limit arguments running=0 start
  rm -rf "$build/results.$mode"
  mkdir -p "$build/results.$mode"
  start=$(date +%s)
  while read -r name vector set limit arguments; do
    # shellcheck disable=SC2086
    run_scenario "$binary" "$vectors" "$name" "$vector" "$limit" $arguments "$@" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done <<<"$lines"
  wait
  while read -r name vector set limit arguments; do
    if [ -f "$build/results.$mode/$name" ] && cat "$build/results.$mode/$name" && grep -q "^pass " "$build/results.$mode/$name"; then
      passed=$((passed + 1))
    else
      [ -f "$build/results.$mode/$name" ] || echo "FAIL $name: no result"
      failed=$((failed + 1))
    fi
  done <<<"$lines"
  echo "scenarios took $(($(date +%s) - start)) s of wall time"
}

# a fault planted in the dispatcher must fail the run through the dispatch rule
# monitor; prints the result line
expect_violation() {
  local name=$1 vector=$2 rule=$3
  shift 3
  local log=$logs/$name.log status
  timeout 300 "$build/kk_tb/kk_tb" +vectors="$build/vectors/$vector" +verilator+error+limit+1000 "$@" >"$log" 2>&1
  status=$?
  if [ $status != 0 ] && [ $status != 124 ] && grep -q "^dispatch rules: VIOLATION rule $rule," "$log"; then
    echo "pass $name fails as it must, $(grep -c "^dispatch rules: VIOLATION" "$log") violations, rule $rule among them"
  else
    echo "FAIL $name (exit $status): no violation of dispatch rule $rule reported, see $log"
  fi
}

vector_names() {
  awk '{ print $2 }' <<<"$1" | sort -u
}

case $mode in
  selftest)
    self_checks
    ;;

  ci | all)
    self_checks
    lines=$(scenario_lines "$mode") || abort "no scenario list, see the message above"
    # shellcheck disable=SC2046
    write_vectors "$build/vectors" $(vector_names "$lines")
    build_testbench "$build/kk_tb"
    run_scenarios "$build/kk_tb/kk_tb" "$build/vectors" "$lines"
    rm -f "$build"/break_*.result
    expect_violation break_busy_flow traffic_64 1 +timeout_us=10000 +break_dispatch_rules=busy_flow \
      >"$build/break_busy_flow.result" &
    expect_violation break_skip_after_stop commit 3 +timeout_us=10000 +break_dispatch_rules=skip_after_stop \
      >"$build/break_skip_after_stop.result" &
    wait
    for name in break_busy_flow break_skip_after_stop; do
      cat "$build/$name.result" 2>/dev/null || echo "FAIL $name: no result"
      if grep -q "^pass " "$build/$name.result" 2>/dev/null; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done
    ;;

  coverage)
    threshold=${1:-90}
    [[ $threshold =~ ^[0-9]+(\.[0-9]+)?$ ]] || abort "coverage threshold $threshold is not a number"
    lines=$(scenario_lines all) || abort "no scenario list, see the message above"
    # shellcheck disable=SC2046
    write_vectors "$build/vectors" $(vector_names "$lines")
    build_testbench "$build/kk_tb_coverage" --coverage-line
    coverage_directory=$build/coverage
    rm -rf "$coverage_directory"
    mkdir -p "$coverage_directory"
    run_scenarios "$build/kk_tb_coverage/kk_tb" "$build/vectors" "$lines"

    # failed runs count too, because their lines did run
    data=("$coverage_directory"/*.dat)
    [ -f "${data[0]}" ] || abort "no coverage data written"
    verilator_coverage -write "$coverage_directory/merged.dat" "${data[@]}" >"$logs/coverage.log" 2>&1 &&
      verilator_coverage -write-info "$coverage_directory/merged.info" "$coverage_directory/merged.dat" \
        >>"$logs/coverage.log" 2>&1 || abort "verilator_coverage failed, see $logs/coverage.log"
    if awk -v root="$root/rtl/" -v threshold="$threshold" -v report="$coverage_directory/files.txt" '
        /^SF:/ { file = substr($0, 4); keep = index(file, root) == 1 }
        keep && /^DA:/ { split(substr($0, 4), field, ","); total++; lines[file]++
                         if (field[2] > 0) { hit++; hits[file]++ } }
        END {
          if (total == 0) { print "line coverage of rtl/: no lines found"; exit 1 }
          for (file in lines) printf "%6.1f%% %5d of %5d  %s\n", 100 * hits[file] / lines[file], hits[file], lines[file], substr(file, length(root) + 1) > report
          printf "line coverage of rtl/: %d of %d lines, %.1f%% against %s%%\n", hit, total, 100 * hit / total, threshold
          exit 100 * hit / total < threshold
        }' "$coverage_directory/merged.info"; then
      passed=$((passed + 1))
    else
      echo "FAIL coverage below $threshold%, per file in $coverage_directory/files.txt"
      failed=$((failed + 1))
    fi
    sort -n "$coverage_directory/files.txt" | head -12

    # Verilator gives package functions and continuous assignments no line
    # points, so such files are outside the figure above
    sources=$(rtl_sources) || abort "rtl/files.f names a missing file"
    uncounted=()
    for file in $sources; do
      grep -qxF "SF:$file" "$coverage_directory/merged.info" || uncounted+=("${file#"$root"/rtl/}")
    done
    echo "rtl/ files without line points: ${uncounted[*]:-none}"
    ;;

  rates)
    build_testbench "$build/kk_tb"
    cases="rate64 rate512 rate_nine_flows rate_flow_limit rate64_windows rate512_windows"
    # shellcheck disable=SC2086
    write_vectors "$build/rates" $cases
    windows64="+expect_events +expect_window_paths=event_carried,event_cached,event_refilled,inside_carried,inside_cached,inside_refilled"
    windows512="+expect_events +expect_window_paths=event_refilled,inside_refilled"
    lines=$(printf '%s\n' \
      "rate64 rate64 full 7200 +rates +timeout_us=60000 +progress_us=5000" \
      "rate512 rate512 full 7200 +rates +timeout_us=60000 +progress_us=5000" \
      "rate_nine_flows rate_nine_flows full 7200 +rates +expect_kept_back +timeout_us=60000 +progress_us=5000" \
      "rate_flow_limit rate_flow_limit full 7200 +rates +timeout_us=60000 +progress_us=5000" \
      "rate64_windows rate64_windows full 7200 +rates +timeout_us=60000 +progress_us=5000 $windows64" \
      "rate512_windows rate512_windows full 7200 +rates +timeout_us=60000 +progress_us=5000 $windows512" \
      "rate64_windows_seed2 rate64_windows full 7200 seed=2 +rates +timeout_us=60000 +progress_us=5000 $windows64" \
      "rate512_windows_seed2 rate512_windows full 7200 seed=2 +rates +timeout_us=60000 +progress_us=5000 $windows512" \
      "rate64_seed2 rate64 full 7200 seed=2 +rates +timeout_us=60000 +progress_us=5000" \
      "rate512_seed2 rate512 full 7200 seed=2 +rates +timeout_us=60000 +progress_us=5000" \
      "rate_nine_flows_seed2 rate_nine_flows full 7200 seed=2 +rates +expect_kept_back +timeout_us=60000 +progress_us=5000" \
      "rate_flow_limit_seed2 rate_flow_limit full 7200 seed=2 +rates +timeout_us=60000 +progress_us=5000")
    run_scenarios "$build/kk_tb/kk_tb" "$build/rates" "$lines"
    for name in $(awk '{ print $1 }' <<<"$lines"); do
      grep -h "rates:\|frames on a window event\|events taken under" "$logs/$name.log" |
        sed "s/^kk_tb: rates:/$name:/; s/^kk_tb: /$name: /"
    done
    ;;

  netlist)
    command -v yosys >/dev/null && command -v yosys-config >/dev/null && command -v perl >/dev/null ||
      abort "yosys or perl not found"
    cells=$(yosys-config --datdir)/ecp5
    [ -f "$cells/cells_bb.v" ] && [ -f "$cells/cells_sim.v" ] || abort "no ECP5 cell library under $cells"
    netlist=$build/netlist
    mkdir -p "$netlist"
    sources=$(rtl_sources) || abort "rtl/files.f names a missing file"

    # a small context clear keeps the gate-level bring-up short; the netlist is
    # kept while no RTL file is newer
    contexts=512
    stale=1
    if [ -f "$netlist/kk_top_netlist.v" ]; then
      # shellcheck disable=SC2086
      stale=$(find $sources "$root/rtl/files.f" "$root/sim/prims/TRELLIS_DPR16X4.sv" "$root/sim/prims/DP16KD.sv" \
        -newer "$netlist/kk_top_netlist.v" | wc -l)
    fi
    if [ "$stale" != 0 ]; then
      rm -f "$netlist/kk_top_netlist.v"
      # shellcheck disable=SC2086
      (cd "$root" && timeout 5400 yosys -q -l "$netlist/yosys.log" -p "
        read_slang --empty-blackboxes $cells/cells_bb.v $root/sim/prims/TRELLIS_DPR16X4.sv $root/sim/prims/DP16KD.sv \
          $(echo $sources) --top kk_top -G CLEAR_CONTEXTS=$contexts
        synth_ecp5 -iopad -top kk_top
        write_verilog -noattr $netlist/kk_top_netlist.v
        tee -q -o $netlist/stat.txt stat
      ") >"$logs/netlist.yosys.log" 2>&1 || abort "yosys failed, see $netlist/yosys.log"
    fi

    # Every cell needs a model that Verilator takes: the installed library, then
    # the primitive models. The installed TRELLIS_IO tests the enable against z,
    # so the pads come from the testbench.
    library=$(awk '/\(\* *blackbox *\*\)/ { skip = 1; next }
                   /^module / { name = $2; sub(/[(;].*/, "", name); if (!skip) print name; skip = 0 }' \
              "$cells/cells_sim.v" "$cells"/*_sim.vh | sort -u)
    used=$(awk '$1 ~ /^[A-Z][A-Z0-9_]*$/ && ($2 == "#(" || $3 == "(") { print $1 }' "$netlist/kk_top_netlist.v" | sort -u)
    primitives=()
    missing=()
    for cell in $used; do
      case $cell in
        TRELLIS_IO) continue ;;
      esac
      if grep -qx "$cell" <<<"$library"; then
        continue
      elif [ -f "$root/sim/prims/$cell.sv" ]; then
        primitives+=("$root/sim/prims/$cell.sv")
      else
        missing+=("$cell")
      fi
    done
    echo "netlist cells: $(echo $used)"
    echo "from sim/prims: $(for file in "${primitives[@]}"; do basename "$file" .sv; done | tr '\n' ' ')"
    echo "from tb/models: TRELLIS_IO (netlist_pad.sv)"
    [ ${#missing[@]} = 0 ] || abort "netlist cells with no simulation model: ${missing[*]}"
    perl -0pe 's/TRELLIS_IO #\(\n(\s*)\.DIR\("INPUT"\)/netlist_input_pad #(\n$1.DIR("INPUT")/g;
               s/TRELLIS_IO #\(\n(\s*)\.DIR\("OUTPUT"\)/netlist_output_pad #(\n$1.DIR("OUTPUT")/g;
               s/TRELLIS_IO #\(\n(\s*)\.DIR\("BIDIR"\)/netlist_bidirectional_pad #(\n$1.DIR("BIDIR")/g' \
      "$netlist/kk_top_netlist.v" >"$netlist/kk_top_simulation.v"
    ! grep -qE "^\s*TRELLIS_IO " "$netlist/kk_top_simulation.v" || abort "a pad kept its cell type"

    write_vectors "$netlist/vectors" --frames 24 --contexts $contexts traffic_64
    write_vectors "$netlist/vectors" --contexts $contexts netlist_windows
    object=$netlist/kk_tb

    # The dispatch rule monitor is not built here, because the netlist has no
    # dispatcher hierarchy to bind it to, so no count line is required.
    dispatch_rules=0

    # Verilator joins its output into one file per build job by default, and
    # gcc took 90 minutes over the file that held the engines' register
    # updates. Each generated file is compiled on its own, and functions are
    # cut at 1,000 statements, because gcc slows down far more than in
    # proportion on long functions with many branches.
    build_start=$(date +%s)
    if ! "${verilate[@]}" --output-groups 0 --output-split-cfuncs 1000 \
        --top-module kk_tb -Mdir "$object" -DNETLIST -GCLEAR_CONTEXTS=$contexts \
        -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT +incdir+"$cells" +incdir+"$root/tb" \
        "$root/rtl/common/kk_pkg.sv" "$netlist/kk_top_simulation.v" "${primitives[@]}" "$cells/cells_sim.v" \
        "$root"/tb/models/*.sv "$root/tb/kk_tb.sv" -o kk_tb >"$object.build.log" 2>&1; then
      grep -m 20 "%Error" "$object.build.log"
      abort "the netlist testbench does not build, see $object.build.log"
    fi
    # Verilator keeps the first of two modules of one name. The block RAM model
    # is read ahead of the installed black box, and this confirms which one was
    # dropped.
    grep -q "MODDUP: $cells/cells_sim.v:.*'DP16KD'" "$object.build.log" ||
      abort "the installed DP16KD black box was not replaced by sim/prims/DP16KD.sv, see $object.build.log"
    echo "netlist testbench built in $(($(date +%s) - build_start)) s with $jobs jobs"
    grep "Walltime" "$object.build.log"

    lines=$(printf '%s\n' \
      "netlist_smoke traffic_64 full 7200 +timeout_us=6000 +progress_us=3000" \
      "netlist_windows netlist_windows full 7200 +timeout_us=12000 +progress_us=3000")
    run_scenarios "$object/kk_tb" "$netlist/vectors" "$lines"
    ;;

  mutant)
    # the set that a planted fault must fail: main-path traffic, flow order and restarts
    lines=$(scenario_lines named traffic_64 traffic_512 same_flow_burst set_conflict dr02_forwarding \
      dr03_interleave dr05_move bad_crc link_restart reset_sdram) || abort "no scenario list, see the message above"
    # shellcheck disable=SC2046
    write_vectors "$build/vectors" $(vector_names "$lines")
    build_testbench "$build/kk_tb"
    run_scenarios "$build/kk_tb/kk_tb" "$build/vectors" "$lines"
    ;;

  engine)
    # the scan engine alone against the model, one build and a fixed set of seeds
    seeds="1 2 3 4 5 6 7 8"
    engine=$build/engine
    rm -rf "$engine/vectors" "$engine/obj"
    # shellcheck disable=SC2086
    PYTHONPATH=$root/sw python3 "$root/tb/engine/engine_vectors.py" --out "$engine/vectors" $seeds \
      >"$logs/engine.vectors.log" 2>&1 || { cat "$logs/engine.vectors.log"; abort "engine_vectors.py failed"; }
    sources=$(grep -E '^rtl/(common/(kk_pkg|block_ram_sdp)|engine/)' "$root/rtl/files.f" | sed "s|^|$root/|")
    [ "$(wc -w <<<"$sources")" -ge 5 ] || abort "rtl/files.f lists no engine sources"
    # shellcheck disable=SC2086
    if ! "${verilate[@]}" --top-module engine_tb -Mdir "$engine/obj" $sources "$root/sim/prims/TRELLIS_DPR16X4.sv" "$root/sim/prims/DP16KD.sv" \
        "$root/sim/prims/PDPW16KD.sv" "$root/tb/engine/engine_tb.sv" -o engine_tb >"$logs/engine.build.log" 2>&1; then
      grep -m 20 "%Error" "$logs/engine.build.log"
      abort "engine_tb does not build, see $logs/engine.build.log"
    fi
    rm -rf "$engine/results"
    mkdir -p "$engine/results"
    start=$(date +%s)
    results=()
    for seed in $seeds; do
      results+=("seed$seed")
      (
        log=$logs/engine.seed$seed.log
        timeout 300 "$engine/obj/engine_tb" +dir="$engine/vectors/seed$seed" +seed="$seed" >"$log" 2>&1
        status=$?
        if [ $status = 0 ] && grep -q "^engine_tb : passed" "$log" && ! grep -q "%Error" "$log"; then
          echo "pass engine seed $seed ($(grep -m 1 "jobs," "$log" | sed 's/^engine_tb: //'))"
          grep -E "^engine_tb: (port A|[0-9]+ broadcasts|tables built|longest wait)" "$log" | sed 's/^engine_tb: /    /'
        else
          echo "FAIL engine seed $seed (exit $status), see $log"
          grep -m 6 -E "FAIL|%Error" "$log" | sed 's/^/    /'
        fi
      ) >"$engine/results/seed$seed" &
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    done

    # planted stalls: each run must stop at once, and its first FAIL line must
    # name the stage that it waited on
    stalls=("load_data:no verdict for job [0-9]+ \(sequence 0x[0-9a-f]+\) after [0-9]+ cycles, waiting for its load data"
            "rebuild:table rebuild not done [0-9]+ cycles after the broadcast of image 0 ended")
    for stall in "${stalls[@]}"; do
      results+=("break_${stall%%:*}")
      (
        name=${stall%%:*}
        log=$logs/engine.break_$name.log
        timeout 60 "$engine/obj/engine_tb" +dir="$engine/vectors/seed1" +seed=1 +break="$name" >"$log" 2>&1
        status=$?
        first=$(grep -m 1 "^FAIL" "$log")
        if [ $status != 124 ] && ! grep -q "^engine_tb : passed" "$log" && [[ $first =~ ${stall#*:} ]]; then
          echo "pass engine +break=$name fails as it must ($first)"
        else
          echo "FAIL engine +break=$name (exit $status) did not stop on the stage it broke, see $log"
          echo "    ${first:-no FAIL line}"
        fi
      ) >"$engine/results/break_${stall%%:*}" &
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    done
    wait

    seeds_passed=0
    for result in "${results[@]}"; do
      if [ -f "$engine/results/$result" ]; then cat "$engine/results/$result"; else echo "FAIL engine $result: no result"; fi
      if grep -qs "^pass " "$engine/results/$result"; then
        passed=$((passed + 1))
        [[ $result == seed* ]] && seeds_passed=$((seeds_passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
    echo "engine: $seeds_passed of $(wc -w <<<"$seeds") seeds passed, runs took $(($(date +%s) - start)) s"
    ;;

  sdram-rates)
    # the context store alone on the release clocks; the figures of the SDRAM
    # rate table, and a wrong ACTIVE count for the clear must fail
    rates=$build/sdram_rates
    mkdir -p "$rates"
    sources=$(grep -E '^rtl/(common|mem)/' "$root/rtl/files.f" | sed "s|^|$root/|")
    # shellcheck disable=SC2086
    if ! "${verilate[@]}" --top-module context_store_rates -Mdir "$rates/obj" $sources "$root/rtl/top/clock_gen.sv" \
        "$root"/sim/prims/*.sv "$root/tb/models/sdram_model.sv" "$root/tb/unit/context_store_rates.sv" \
        -o context_store_rates >"$logs/sdram_rates.build.log" 2>&1; then
      grep -m 20 "%Error" "$logs/sdram_rates.build.log"
      abort "context_store_rates does not build, see $logs/sdram_rates.build.log"
    fi
    timeout 300 "$rates/obj/context_store_rates" >"$logs/sdram_rates.log" 2>&1
    grep -vE '^(- |$)' "$logs/sdram_rates.log"
    if grep -q "^context_store_rates : passed" "$logs/sdram_rates.log" && ! grep -q "%Error" "$logs/sdram_rates.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL context_store_rates, see $logs/sdram_rates.log"
      failed=$((failed + 1))
    fi
    if timeout 300 "$rates/obj/context_store_rates" +expect_clear=2047 >"$logs/sdram_rates.wrong.log" 2>&1 \
        && grep -q "^context_store_rates : FAILED" "$logs/sdram_rates.wrong.log"; then
      echo "pass context_store_rates +expect_clear=2047 fails as it must"
      passed=$((passed + 1))
    else
      echo "FAIL context_store_rates +expect_clear=2047 did not fail, see $logs/sdram_rates.wrong.log"
      failed=$((failed + 1))
    fi
    ;;

  -*)
    abort "unknown option $mode"
    ;;

  *)
    lines=$(scenario_lines named "$mode" "$@") || abort "no scenario list, see the message above"
    # shellcheck disable=SC2046
    write_vectors "$build/vectors" $(vector_names "$lines")
    build_testbench "$build/kk_tb"
    run_scenarios "$build/kk_tb/kk_tb" "$build/vectors" "$lines"
    ;;
esac

finish
