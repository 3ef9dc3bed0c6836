#!/bin/sh
set -eu

image_dir=$1
shift
seed=$(cat flow/seed)

lpf_options=
for lpf in "$@"; do
  lpf_options="$lpf_options --lpf $lpf"
done

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$image_dir/wicket_tu.json" \
  $lpf_options \
  --seed "$seed" \
  --placer static \
  --write "$image_dir/wicket_tu_routed.json" \
  --textcfg "$image_dir/wicket_tu.config" \
  --report "$image_dir/nextpnr_report.json" \
  --log "$image_dir/nextpnr.log" \
  --quiet

python3 scripts/nextpnr_report.py "$image_dir/nextpnr_report.json" \
  --log "$image_dir/nextpnr.log" \
  --clock core_clk=100 \
  --clock sram_clk=133.33 \
  --clock reg_clk=50 \
  --clock bridge_pll_clk=100 \
  --clock rx0_clk=150 \
  --clock rx1_clk=150

python3 scripts/placement_png.py "$image_dir/wicket_tu_routed.json" "$image_dir/placement.png"
