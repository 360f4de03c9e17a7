#!/usr/bin/env bash
# usage: tb/dispatcher/faults.sh [NAME...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dispatcher/faults
mkdir -p "$out"

# name, file, original line, faulty line; a fault is caught when at least one
# run of the short set fails in its copy
faults=(
  "mc3_eligible_kept|rtl/core/dispatcher.sv|        && dispatch_enable && !dispatch_valid && !pick && !pick_pending|        && !dispatch_valid && !pick && !pick_pending"
  "mc4_skip_ok_kept|rtl/core/dispatcher.sv|        if (!dispatch_enable) skip_ok[e] <= 1'b0;|        if (1'b0) skip_ok[e] <= 1'b0;"
  "tb2_binding_not_held|rtl/core/dispatcher.sv|      if (!pick && !pick_pending) skip_binding[i] <= binding[i];|      skip_binding[i] <= binding[i];"
  "fill_pending_ready|rtl/core/dispatch_tags.sv|      fill_pending[w] = value_ways[w].state == WAY_FILL_PENDING;|      fill_pending[w] = 1'b0;"
)

selected=("$@")
failed=0
cd "$root"
for entry in "${faults[@]}"; do
  IFS='|' read -r name file original faulty <<<"$entry"
  if [ ${#selected[@]} -gt 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$name"; then continue; fi

  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/build"
  git ls-files -z | xargs -0 cp --parents -t "$copy"

  found=$(grep -cxF -- "$original" "$copy/$file")
  if [ "$found" != 1 ]; then
    echo "fault $name: the original line stands $found times in $file"
    failed=$((failed + 1))
    continue
  fi
  ORIGINAL=$original FAULTY=$faulty perl -0pi -e 's/^\Q$ENV{ORIGINAL}\E$/$ENV{FAULTY}/m' "$copy/$file"

  (cd "$copy" && tb/dispatcher/run.sh short) >"$out/$name.log" 2>&1
  status=$?
  summary=$(grep -E "^dispatcher: " "$out/$name.log" | tail -1)
  if grep -q "does not build" "$out/$name.log"; then
    echo "fault $name: the copy does not build, see $out/$name.log"
    failed=$((failed + 1))
  elif [ $status = 0 ]; then
    echo "fault $name: survived, $summary"
    failed=$((failed + 1))
  else
    echo "fault $name: caught, $summary"
    grep -m 3 -E "^    (dispatch rules: VIOLATION|FAIL)" "$out/$name.log"
  fi
done
[ "$failed" = 0 ]
