#!/usr/bin/env bash
# Usage: scripts/strict_antenna.sh GDS TOPCELL OUTDIR
# The kit's antenna deck counts a gate as protected when any diode shares its
# net, even one that only a higher metal joins. This run builds a stricter
# copy in OUTDIR, which drops that credit, so that a gate behind an engine
# pin counts as protected only through the diode that its own wire reaches.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1
topcell=$2
out=$3
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$decks/antenna.drc"; do
  [ -f "$file" ] || { echo "strict_antenna: $file is missing" >&2; exit 2; }
done
mkdir -p "$out"

# The deck reads report paths from the layout's folder, so all paths are absolute.
gds=$(realpath "$gds")
out=$(realpath "$out")

# STRICT DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for pattern in '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "strict_antenna: the kit's deck has changed, no match for: $pattern" >&2; exit 2; }
done

# RUN
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 \
  || { tail -n 20 "$out/antenna.log"; echo "strict_antenna: the deck stopped" >&2; exit 2; }
[ -s "$out/antenna.lyrdb" ] || { echo "strict_antenna: no report" >&2; exit 2; }
grep -q "<top-cell>$topcell</top-cell>" "$out/antenna.lyrdb" \
  || { echo "strict_antenna: the report is not for $topcell" >&2; exit 2; }

# MARKERS
python3 - "$out/antenna.lyrdb" <<'PYTHON'
import sys
import xml.etree.ElementTree as ET
from collections import Counter

root = ET.parse(sys.argv[1]).getroot()
rules = [c.findtext("name") for c in root.find("categories").findall("category")]
markers = Counter(item.findtext("category").strip("'") for item in root.find("items").findall("item"))
print(f"strict antenna deck: {len(rules)} rules, {sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"  {rule}: {count}")
sys.exit(1 if markers else 0)
PYTHON
