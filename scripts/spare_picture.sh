#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# spare_picture.sh
# Picture of the spare clusters over the placed cells
# ------------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/results/ihp-sg13g2/galah_ec/eco/6_final.odb}
width=1600
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -s "$odb" ] || { echo "spare_picture: no $odb" >&2; exit 1; }
SPARE_ODB=$odb SPARE_DRAW=$work/draw.mvg SPARE_WIDTH=$width \
  openroad -exit -no_splash -threads 1 scripts/spare_picture.tcl | grep '^spare' | tee runs/spare_clusters.txt
height=$(sed -n 's/^spare picture: .* x \([0-9]*\) pixels$/\1/p' runs/spare_clusters.txt)
{ echo "viewbox 0 0 $width $height"; cat "$work/draw.mvg"; } > "$work/picture.mvg"
convert -background white "mvg:$work/picture.mvg" -alpha off -strip -colors 64 PNG8:runs/galah_ec_spares.png
echo "spare_picture: runs/galah_ec_spares.png from $odb"
