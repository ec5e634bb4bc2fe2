#!/usr/bin/env bash
# ==============================================================================
# antenna_gds.sh: the kit's antenna rules on the GDS, macros' own wire and
# gates included, a driver or diode counting only from the metal that joins it
# ==============================================================================
# Usage: tests/antenna_gds.sh GDS TOPCELL OUT THREADS [SCALE]
#
# check_antennas judges a macro by its LEF values alone. This check runs the
# kit's KLayout antenna deck on the whole GDS, SRAMs' layout included, in a
# stricter form written at run time into OUT: the kit's deck lets any diode
# or driver on a net protect the net's gates at every layer, and the strict
# form counts one only from the layer whose connectivity first joins it to
# the gate (a layer's ratio is zero where a diode of over 0.16 um2 is
# joined by that layer and the ones below). The kit's deck is not copied
# into the repository; each substitution is checked to have been made. The
# report is read by tests/antenna_report.py, which fails on any item.
#
# With SCALE below 1, each ratio limit of the deck (Ant.a to Ant.f) is
# multiplied by SCALE, so that the report lists every item down to that
# fraction of its limit, and antenna_report.py prints how far the worst
# of them lies below the real limit instead of failing on them.
set -euo pipefail

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
threads=${4:?threads}
scale=${5:-1}
if ! [[ "$scale" =~ ^(1|0\.[0-9]*[1-9])$ ]]; then
  echo "ANTENNAGDS scale $scale is not 1 or a fraction between 0 and 1"
  exit 1
fi

decks=${PDK_ROOT:?names the root of the process kits}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
test -f "$gds" || { echo "ANTENNAGDS no GDS $gds"; exit 1; }
test -f "$kit_deck" || { echo "ANTENNAGDS no deck $kit_deck"; exit 1; }
command -v klayout >/dev/null || { echo "ANTENNAGDS no klayout"; exit 1; }

# KLayout takes a relative report path from the layout's folder, so every
# path is made absolute.
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/antenna_strict.drc
report=$out/antenna_strict.lyrdb
rm -f "$deck" "$report" "$out/antenna_strict.log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$kit_deck" > "$deck"
if [ "$scale" != 1 ]; then
  sed -i -e "s/drc_rules\['Ant_\([a-f]\)'\]\.to_f/(drc_rules['Ant_\1'].to_f * $scale)/" "$deck"
fi

# Each change made exactly once, and the kit's diode flag gone
count() { grep -c -F -- "$1" "$deck" || true; }
expect() {
  local found
  found=$(count "$1")
  if [ "$found" != "$2" ]; then
    echo "ANTENNAGDS strict deck: '$1' found $found times, expected $2"
    exit 1
  fi
}
expect "put('has_diode', 0)" 1
expect "area(d) > 0.16 ? 1 : 0" 0
expect '{ "d" => diode, var =>' 1
expect "area(d) > 0.16 ? 0 : area(#{var}) / area" 1
expect "script_dir = '$decks'" 1
if [ "$scale" != 1 ]; then
  for rule in a b c d e f; do
    expect "(drc_rules['Ant_$rule'].to_f * $scale)" 1
  done
  expect ".to_f * $scale)" 6
else
  expect ".to_f * " 0
fi

start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd log="$out/antenna_strict.log" > "$out/antenna_strict.out" 2>&1 || {
  echo "ANTENNAGDS klayout failed (exit $?), see $out/antenna_strict.out"
  tail -20 "$out/antenna_strict.out"
  exit 1
}
echo "ANTENNAGDS deck ran in $(( $(date +%s) - start )) s on $threads threads"

python3 "$(dirname "$0")/antenna_report.py" "$report" "$kit_deck" "$scale"
