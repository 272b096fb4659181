#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# layout_picture.sh
# README layout picture from the ECO stage's report image
# ------------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-eco}
image=build/flow/reports/ihp-sg13g2/galah_ec/$variant/final_all.webp.png

[ -s "$image" ] || { echo "layout_picture: no $image, run make eco first" >&2; exit 1; }
convert "$image" -resize 1600x -alpha off -strip -colors 256 PNG8:runs/galah_ec_layout.png
echo "layout_picture: runs/galah_ec_layout.png from $image"
