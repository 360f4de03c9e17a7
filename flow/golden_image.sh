#!/bin/sh
# golden_image.sh <commit> <output directory> [tag]
set -eu

recorded=${1:?usage: golden_image.sh <commit> <output directory> [tag]}
out=${2:?output directory missing}
tag=${3:-}

# the commit is the key, and a tag may only confirm it
commit=$(git rev-parse --verify -q "$recorded^{commit}") || {
  echo "golden_image: commit $recorded is not in this clone, fetch the full history (git fetch --unshallow) and run again" >&2
  exit 1
}
if [ -n "$tag" ] && tagged=$(git rev-parse --verify -q "refs/tags/$tag^{commit}"); then
  [ "$tagged" = "$commit" ] || {
    echo "golden_image: tag $tag is $tagged, not the recorded commit $commit" >&2
    exit 1
  }
fi
mkdir -p "$out"
rm -f "$out/kk_top.config" "$out/timing.txt"

# source tree of the commit
tree=build/golden/$commit
if [ ! -f "$tree/.extracted" ]; then
  rm -rf "$tree"
  mkdir -p "$tree"
  git archive "$commit" | tar -x -C "$tree"
  echo "$commit" > "$tree/.extracted"
fi

# the committed seed is placed and routed with the stage name and command of
# the tree's own pnr target, so a make pnr there would reuse the result. That
# target is not called, because its release rule needs a second seed.
(
  cd "$tree"
  env -u MAKEFLAGS -u MAKELEVEL make synth
  python3 flow/cached.py pnr-seed1 \
    --inputs build/synth/current/kk_top.json constr/kk_top.lpf flow/pnr.sh flow/timing_report.py \
      flow/crossing_check.py flow/placement_picture.py flow/floorplan.py --tools nextpnr-ecp5 ecppack \
    -- flow/pnr.sh build/synth/current/kk_top.json 1 full
  python3 flow/timing_report.py --mode full build/pnr-seed1/current > build/pnr-seed1/current/timing.txt
)

# result
test -s "$tree/build/pnr-seed1/current/kk_top.config" || {
  echo "golden_image: no configuration from $commit" >&2
  exit 1
}
cp "$tree/build/pnr-seed1/current/timing.txt" "$out/timing.txt"
cp "$tree/build/pnr-seed1/current/kk_top.config" "$out/kk_top.config"
cat "$out/timing.txt"
echo "golden_image: $commit seed 1 in $out/kk_top.config"
