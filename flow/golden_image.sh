#!/bin/sh
# golden_image.sh <tag> <commit> <output directory>
set -eu

tag=${1:?usage: golden_image.sh <tag> <commit> <output directory>}
recorded=${2:?commit of the tag missing}
out=${3:?output directory missing}
mkdir -p "$out"
rm -f "$out/kk_top.config" "$out/timing.txt"

# a checkout without tags builds the recorded commit, and a tag that names
# another commit than the recorded one stops the build
if commit=$(git rev-parse --verify -q "refs/tags/$tag^{commit}"); then
  [ "$commit" = "$(git rev-parse --verify -q "$recorded^{commit}")" ] || {
    echo "golden_image: tag $tag is $commit, not the recorded $recorded" >&2
    exit 1
  }
else
  commit=$(git rev-parse --verify -q "$recorded^{commit}") || {
    echo "golden_image: neither tag $tag nor commit $recorded found" >&2
    exit 1
  }
  echo "golden_image: no tag $tag in this checkout, building its recorded commit $commit"
fi

# source tree of the tag
tree=build/golden/$commit
if [ ! -f "$tree/.extracted" ]; then
  rm -rf "$tree"
  mkdir -p "$tree"
  git archive "$commit" | tar -x -C "$tree"
  echo "$tag $commit" > "$tree/.extracted"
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
  echo "golden_image: no configuration from $tag" >&2
  exit 1
}
cp "$tree/build/pnr-seed1/current/timing.txt" "$out/timing.txt"
cp "$tree/build/pnr-seed1/current/kk_top.config" "$out/kk_top.config"
cat "$out/timing.txt"
echo "golden_image: $tag ($commit) seed 1 in $out/kk_top.config"
