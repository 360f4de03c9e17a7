#!/bin/sh
# usage: tb/dispatcher/width_equiv.sh [invariant] [miter]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dispatcher/width_equiv
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# the sizes of the dispatcher's formal equivalence run
sed -e 's/CONTEXT_BITS = 18;/CONTEXT_BITS = 6;/' -e 's/LINES = 2048;/LINES = 32;/' \
    -e 's/LINE_BITS = 11;/LINE_BITS = 5;/' -e 's/SETS = 512;/SETS = 8;/' \
    -e 's/WINDOW = 32;/WINDOW = 4;/' -e 's/ROB_SLOTS = 1024;/ROB_SLOTS = 8;/' rtl/common/kk_pkg.sv >"$out/kk_pkg.sv"
sed -e 's/SET_BITS = 9;/SET_BITS = 3;/' -e 's/TAG_BITS = 9;/TAG_BITS = 3;/' -e 's/PIN_BITS = 6;/PIN_BITS = 3;/' \
    -e 's/REPLAY_DEPTH = 32;/REPLAY_DEPTH = 8;/' rtl/core/dispatch_pkg.sv >"$out/dispatch_pkg.sv"
for size in 'CONTEXT_BITS = 6;' 'LINES = 32;' 'LINE_BITS = 5;' 'SETS = 8;' 'WINDOW = 4;' 'ROB_SLOTS = 8;'; do
  grep -q "$size" "$out/kk_pkg.sv" || { echo "width_equiv: kk_pkg.sv has no $size" >&2; exit 1; }
done
for size in 'SET_BITS = 3;' 'TAG_BITS = 3;' 'PIN_BITS = 3;' 'REPLAY_DEPTH = 8;'; do
  grep -q "$size" "$out/dispatch_pkg.sv" || { echo "width_equiv: dispatch_pkg.sv has no $size" >&2; exit 1; }
done
for unit in dispatch_tags dispatch_age dispatch_replay; do
  cp "rtl/core/$unit.sv" "$out/"
done
sed -E 's/\bdispatcher\b/dispatcher_reference/g' rtl/core/dispatcher.sv >"$out/dispatcher_reference.sv"
cp rtl/common/block_ram_sdp.sv tb/formal/dp16kd_model.sv tb/formal/dispatcher_equiv.sv tb/dispatcher/width_equiv.sby "$out/"

# Planted-fault row 9 widens the dispatch register's engine field to four bits.
# The invariant is added to the widened copy only, and the miter compares it
# with the unchanged dispatcher port by port.
[ "$(grep -cxF '  logic [2:0] dispatch_engine;' rtl/core/dispatcher.sv)" = 1 ] \
  || { echo "width_equiv: the line of row 9 is not found exactly once" >&2; exit 1; }
sed -e 's/^  logic \[2:0\] dispatch_engine;$/  logic [3:0] dispatch_engine;/' -e '$d' rtl/core/dispatcher.sv >"$out/dispatcher.sv"
[ "$(tail -n 1 rtl/core/dispatcher.sv)" = endmodule ] || { echo "width_equiv: dispatcher.sv does not end with endmodule" >&2; exit 1; }
cat >>"$out/dispatcher.sv" <<'INVARIANT'
`ifdef FORMAL
  logic formal_started = 1'b0;

  always_ff @(posedge clk) formal_started <= 1'b1;

  always_comb
    if (!formal_started) assume (reset);
    else begin
      assert (!dispatch_valid || !dispatch_engine[3]);
      assert (!(dispatch_setup || dispatch_ready || successor_valid) || dispatch_valid);
    end
`endif

endmodule
INVARIANT

cd "$out"
sby -f width_equiv.sby "$@"
