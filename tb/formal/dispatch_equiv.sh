#!/bin/sh
# usage: tb/formal/dispatch_equiv.sh [task...]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal/dispatch_equiv
mkdir -p "$out"

cd "$root"

# release 1.1, as placed and routed in run 6 of the full-device record
reference=af082e0

# The cache and the window are cut down. Eight sets keep the clear after reset
# short, eight tags a set let a lookup miss in a full set, and pin counts wrap at
# eight in both versions alike. A size that no longer matches stops the run,
# because the miter would then check the full size.
sed -e 's/CONTEXT_BITS = 18;/CONTEXT_BITS = 6;/' -e 's/LINES = 2048;/LINES = 32;/' \
    -e 's/LINE_BITS = 11;/LINE_BITS = 5;/' -e 's/SETS = 512;/SETS = 8;/' \
    -e 's/WINDOW = 32;/WINDOW = 4;/' -e 's/ROB_SLOTS = 1024;/ROB_SLOTS = 8;/' rtl/common/kk_pkg.sv >"$out/kk_pkg.sv"
sed -e 's/SET_BITS = 9;/SET_BITS = 3;/' -e 's/TAG_BITS = 9;/TAG_BITS = 3;/' -e 's/PIN_BITS = 6;/PIN_BITS = 3;/' \
    -e 's/REPLAY_DEPTH = 32;/REPLAY_DEPTH = 8;/' rtl/core/dispatch_pkg.sv >"$out/dispatch_pkg.sv"
for size in 'CONTEXT_BITS = 6;' 'LINES = 32;' 'LINE_BITS = 5;' 'SETS = 8;' 'WINDOW = 4;' 'ROB_SLOTS = 8;'; do
  grep -q "$size" "$out/kk_pkg.sv" || { echo "dispatch_equiv: kk_pkg.sv has no $size" >&2; exit 1; }
done
for size in 'SET_BITS = 3;' 'TAG_BITS = 3;' 'PIN_BITS = 3;' 'REPLAY_DEPTH = 8;'; do
  grep -q "$size" "$out/dispatch_pkg.sv" || { echo "dispatch_equiv: dispatch_pkg.sv has no $size" >&2; exit 1; }
done

# Both sides share the packages and the units that have not changed. The tag
# pipeline is proven against its reference on its own, so the two dispatchers
# share the updated one, which leaves the dispatcher's own changes to the miter.
# kk_pkg may only have gained lines, because a new declaration cannot change
# what the reference reads from it.
git diff --quiet "$reference" -- rtl/core/dispatch_pkg.sv rtl/core/dispatch_age.sv \
  rtl/core/dispatch_replay.sv || { echo "dispatch_equiv: a shared file differs from $reference" >&2; exit 1; }
if git diff -U0 "$reference" -- rtl/common/kk_pkg.sv | grep -q '^-[^-]'; then
  echo "dispatch_equiv: kk_pkg.sv changes a line of $reference" >&2
  exit 1
fi
for unit in dispatch_age dispatch_replay; do
  cp "rtl/core/$unit.sv" "$out/"
done

# reference modules take a suffix
for unit in dispatch_tags dispatcher reorder_buffer; do
  cp "rtl/core/$unit.sv" "$out/"
  git show "$reference:rtl/core/$unit.sv" | sed -E "s/\b$unit\b/${unit}_reference/g" >"$out/${unit}_reference.sv"
done

cp rtl/common/block_ram_sdp.sv "$out/"
cp tb/formal/dispatch_equiv.sby tb/formal/dispatch_tags_equiv.sv tb/formal/dispatcher_equiv.sv \
  tb/formal/reorder_equiv.sv tb/formal/dp16kd_model.sv "$out/"
cd "$out"
sby -f dispatch_equiv.sby "$@"
