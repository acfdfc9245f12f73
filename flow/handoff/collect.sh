#!/usr/bin/env bash
# Hand-off views of one level into build/handoff/<level>/
set -euo pipefail

level=$1
source=$2
cell=$3
handoff=${HANDOFF_DIR:-build/handoff}/$level
flow=$(dirname "$0")/..

# ASAP7 has one extraction rule set, so one SPEF serves SS, TT and FF.
views=(
  "$cell.gds=$source/final.gds"
  "$cell.lef=$source/$cell.lef"
  "${cell}_slow.lib=$source/${cell}_slow.lib"
  "${cell}_typical.lib=$source/${cell}_typical.lib"
  "${cell}_fast.lib=$source/${cell}_fast.lib"
  "${cell}_all_corners.spef=$source/final.spef"
  "$cell.func.sdc=$source/handoff.func.sdc"
  "$cell.shift.sdc=$source/handoff.shift.sdc"
)

# Every view must be there, and the netlist's database too.
missing=0
for file in "${views[@]#*=}" "$source/final.odb"; do
  if [ ! -s "$file" ]; then
    echo "handoff: $level: missing $file" >&2
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "handoff: $level: $missing views missing, nothing collected" >&2
  exit 1
fi

rm -rf "$handoff"
mkdir -p "$handoff"
for view in "${views[@]}"; do
  cp -p "${view#*=}" "$handoff/${view%%=*}"
done

# The netlist leaves out taps, fill and decaps.
NETLIST_ODB=$source/final.odb NETLIST_OUT=$handoff/$cell.v \
  openroad -no_init -exit "$flow/flat/netlist.tcl" > "$handoff/netlist.log" 2>&1 || {
  tail "$handoff/netlist.log" >&2
  exit 1
}
rm "$handoff/netlist.log"

(cd "$handoff" && sha256sum -- * > SHA256SUMS)
echo "handoff: $level: $(ls "$handoff" | wc -l) files in $handoff"
