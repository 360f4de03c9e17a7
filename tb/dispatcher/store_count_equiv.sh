#!/bin/sh
# usage: tb/dispatcher/store_count_equiv.sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dispatcher/store_count_equiv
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
  grep -q "$size" "$out/kk_pkg.sv" || { echo "store_count_equiv: kk_pkg.sv has no $size" >&2; exit 1; }
done
for size in 'SET_BITS = 3;' 'TAG_BITS = 3;' 'PIN_BITS = 3;' 'REPLAY_DEPTH = 8;'; do
  grep -q "$size" "$out/dispatch_pkg.sv" || { echo "store_count_equiv: dispatch_pkg.sv has no $size" >&2; exit 1; }
done
for unit in dispatch_tags dispatch_age dispatch_replay; do
  cp "rtl/core/$unit.sv" "$out/"
done
cp rtl/common/block_ram_sdp.sv tb/formal/dp16kd_model.sv tb/dispatcher/store_count_equiv.sby "$out/"

# Planted-fault row 10 widens the store done count to four bits. Where the
# queue never overflows, which the dispatcher asserts in every simulation and
# which is assumed here, the count stays within 0 to 4, so its fourth bit is
# never set and the three below follow the unchanged count. Both reads of the
# count compare it with a constant below 8.
[ "$(grep -cxF '  logic [2:0] store_count;' rtl/core/dispatcher.sv)" = 1 ] \
  || { echo "store_count_equiv: the line of row 10 is not found exactly once" >&2; exit 1; }
[ "$(grep -c 'store_count' rtl/core/dispatcher.sv)" = 6 ] \
  || { echo "store_count_equiv: the count is used at other places than the argument covers" >&2; exit 1; }
sed -e 's/^  logic \[2:0\] store_count;$/  logic [3:0] store_count;/' -e '$d' rtl/core/dispatcher.sv >"$out/dispatcher.sv"
[ "$(tail -n 1 rtl/core/dispatcher.sv)" = endmodule ] || { echo "store_count_equiv: dispatcher.sv does not end with endmodule" >&2; exit 1; }
cat >>"$out/dispatcher.sv" <<'INVARIANT'
`ifdef FORMAL
  logic formal_started = 1'b0;

  always_ff @(posedge clk) formal_started <= 1'b1;

  always_comb
    if (!formal_started) assume (reset);
    else begin
      assume (!(store_done_valid && store_count == 4'(STORE_QUEUE)));
      assert (store_count <= 4'(STORE_QUEUE));
    end
`endif

endmodule
INVARIANT

cd "$out"
sby -f store_count_equiv.sby
