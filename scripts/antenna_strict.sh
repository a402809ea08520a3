#!/bin/bash
# Antenna check of a layout with a stricter copy of the kit's KLayout antenna
# deck. The kit's deck takes a net as protected when any diffusion joins it on
# some layer, even a driver that only a higher metal reaches; this copy counts
# on each layer only the diffusion that the layers up to it join, and no
# diode flag. The sign-off's antenna check reads the router's model and does
# not run it, so this stands beside it. The copy is made at run time in the
# output folder and is never committed.
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$deck_dir/antenna.drc" || { echo "antenna_strict: no deck $deck_dir/antenna.drc"; exit 1; }
test -f "$gds" || { echo "antenna_strict: no layout $gds"; exit 1; }
mkdir -p "$out"
# the deck resolves relative paths from elsewhere
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken, or the copy is the kit's deck
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna_strict: the deck was not edited as planned ($pattern)"; exit 1; }
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 \
  || { tail -n 20 "$out/antenna.log"; exit 1; }
python3 scripts/antenna_report.py "$out/antenna.lyrdb"
