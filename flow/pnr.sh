#!/bin/sh
# place, route and pack: pnr.sh <netlist json> <seed> <ci|full>
set -eu
out=${STAGE_DIR:?}
netlist=$1
seed=$2
mode=$3

# ci packs a bitstream even while timing is open; the release run may not
case $mode in
  ci) allow_fail="--timing-allow-fail" ;;
  full) allow_fail="" ;;
  *) echo "pnr.sh: mode $mode is neither ci nor full" >&2; exit 2 ;;
esac

status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constr/kk_top.lpf \
  --placer static --pre-place flow/floorplan.py --seed "$seed" $allow_fail \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/kk_top.sdf" \
  --textcfg "$out/kk_top.config" --write "$out/kk_top_routed.json" \
  --log "$out/nextpnr.log" -q || status=$?

# nextpnr still writes its outputs when timing fails, and the run is recorded
# and packed all the same; its status decides the stage
python3 flow/timing_report.py --mode "$mode" "$out" || status=1
python3 flow/crossing_check.py "$out/report.json" || status=1
python3 flow/worst_paths.py "$out/kk_top_routed.json" "$out/report.json" "$out/kk_top.sdf" \
  --clock core_clk --paths 20 --output "$out/worst_paths.txt" \
  --cause 'context load=[.]engine[.](start_[a-z_]*saved|start_(gen_match|poisoned|corrected|uncorrectable)|load_|loop_load)' \
  || status=1
python3 flow/placement_picture.py --regions flow/floorplan.py "$out/kk_top_routed.json" "$out/placement.png" || status=1
ecppack --compress "$out/kk_top.config" "$out/kk_top.bit" || status=1
exit "$status"
