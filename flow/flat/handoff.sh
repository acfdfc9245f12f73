#!/usr/bin/env bash
# Hand-off views of one level into build/handoff/<level>/
set -euo pipefail

level=$1
source=$2
handoff=build/handoff/$level
flow=$(dirname "$0")

declare -A views=(
  [final.gds]=$source/final.gds
  [$level.lef]=$source/$level.lef
  [${level}_slow.lib]=$source/${level}_slow.lib
  [${level}_typical.lib]=$source/${level}_typical.lib
  [${level}_fast.lib]=$source/${level}_fast.lib
  [final.spef]=$source/final.spef
  [$level.func.sdc]=constraints/$level.func.sdc
  [$level.shift.sdc]=constraints/$level.shift.sdc
)

# Every view must be there, and the netlist's database too.
missing=0
for name in "${!views[@]}" final.odb; do
  file=${views[$name]:-$source/$name}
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
for name in "${!views[@]}"; do
  cp -p "${views[$name]}" "$handoff/$name"
done

# The netlist leaves out taps, fill and decaps.
NETLIST_ODB=$source/final.odb NETLIST_OUT=$handoff/final.v \
  openroad -no_init -exit "$flow/netlist.tcl" > "$handoff/netlist.log" 2>&1 || {
  tail "$handoff/netlist.log" >&2
  exit 1
}
rm "$handoff/netlist.log"

(cd "$handoff" && sha256sum -- * > SHA256SUMS)
echo "handoff: $level: $(ls "$handoff" | wc -l) files in $handoff"
