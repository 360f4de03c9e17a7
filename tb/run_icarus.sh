#!/usr/bin/env bash
# usage: tb/run_icarus.sh [selftest | build]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb/icarus
mkdir -p "$build"

fail() {
  echo "FAIL kk_xcheck: $*"
  echo "0 passed, 1 failed"
  exit 1
}

case ${1:-} in
  '' | selftest | build) ;;
  *) fail "unknown mode $1" ;;
esac

for tool in iverilog vvp timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# A design assertion prints its message and lets the run go on, so a run
# passes only when its log also has no such message. Prints why a run failed.
run_problem() {
  local log=$1 status=$2 limit=$3
  if [ "$status" = 124 ]; then
    echo "time-out after $limit s"
  elif [ "$status" != 0 ] || ! grep -q "^1 passed, 0 failed$" "$log"; then
    echo "exit $status"
  elif grep -qE "^(ERROR|FATAL|Error|Fatal)|[Aa]ssertion" "$log"; then
    grep -m 5 -E "^(ERROR|FATAL|Error|Fatal)|[Aa]ssertion" "$log" >&2
    echo "assertion messages"
  fi
}

# The check is run on the reorder buffer alone, once clean and once with a
# sequence number written twice. The testbench passes both runs, so only the
# buffer's own assertion can fail the second. No name here may contain the
# word assertion, because the check matches it anywhere in a line.
selftest_log=$build/reorder_double_write
iverilog -g2012 -s reorder_double_write -o "$selftest_log.vvp" "$root/rtl/common/kk_pkg.sv" \
  "$root/rtl/core/reorder_buffer.sv" "$root/tb/selftest/reorder_double_write.sv" >"$selftest_log.build.log" 2>&1 ||
  fail "iverilog on the assertion check, see $selftest_log.build.log"

status=0
timeout 60 vvp -n "$selftest_log.vvp" >"$selftest_log.clean.log" 2>&1 || status=$?
problem=$(run_problem "$selftest_log.clean.log" $status 60)
[ -z "$problem" ] || fail "assertion check, clean run: $problem, see $selftest_log.clean.log"

status=0
timeout 60 vvp -n "$selftest_log.vvp" +twice >"$selftest_log.twice.log" 2>&1 || status=$?
problem=$(run_problem "$selftest_log.twice.log" $status 60 2>/dev/null)
[ "$problem" = "assertion messages" ] && grep -q "reorder slot 5 written twice" "$selftest_log.twice.log" ||
  fail "assertion check: a planted assertion failure was not caught (${problem:-passed}), see $selftest_log.twice.log"
echo "assertion check: the planted assertion failure is caught"
[ "${1:-}" = selftest ] && { echo "1 passed, 0 failed"; exit 0; }

# writes that Icarus gets wrong without a message
python3 "$root/tb/icarus_constructs.py" "$root/rtl" || fail "rtl/ has a construct that Icarus mis-simulates"

sources=()
while read -r line; do
  case $line in ''|'#'*) continue ;; esac
  [ -f "$root/$line" ] || fail "$line in rtl/files.f does not exist"
  sources+=("$root/$line")
done <"$root/rtl/files.f"
sources+=("$root"/sim/prims/*.sv "$root/tb/models/sdram_model.sv" "$root/tb/models/link_serializer.sv"
          "$root/tb/models/link_deserializer.sv" "$root/tb/models/qspi_host.sv" "$root/tb/models/spi_flash.sv"
          "$root/tb/kk_xcheck.sv")

rm -rf "$build/vectors"
PYTHONPATH=$root/sw python3 "$root/tb/xcheck_vectors.py" --out "$build/vectors" >"$build/vectors.log" 2>&1 ||
  fail "no vectors, see $build/vectors.log"
cat "$build/vectors.log"

if ! iverilog -g2012 -s kk_xcheck -o "$build/kk_xcheck.vvp" "${sources[@]}" >"$build/build.log" 2>&1; then
  grep -m 20 -i "error" "$build/build.log" || true
  fail "iverilog, see $build/build.log"
fi
[ "${1:-}" = build ] && { echo "kk_xcheck: built with iverilog"; echo "1 passed, 0 failed"; exit 0; }

start=$(date +%s)
status=0
timeout 3600 vvp -n "$build/kk_xcheck.vvp" +vectors="$build/vectors" >"$build/run.log" 2>&1 || status=$?
grep -E "kk_xcheck|sdram_model|host_link" "$build/run.log" || true
problem=$(run_problem "$build/run.log" $status 3600)
[ -z "$problem" ] || fail "$problem, see $build/run.log"
echo "kk_xcheck: $(($(date +%s) - start)) s"
echo "1 passed, 0 failed"
