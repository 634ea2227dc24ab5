#!/usr/bin/env bash
# Deliberate test bug: the partition's scan report loses one flop of chain 1
set -euo pipefail

table=build/flow/sched_lane/reports/asap7/sched_lane/base/scan_chains.tsv

# Drop the flop at position 700, so the report's chain is one short
rows=$(wc -l < "$table")
awk -F'\t' '!($1 == 1 && $2 == 700)' "$table" > "$table.new"
mv "$table.new" "$table"
if (($(wc -l < "$table") != rows - 1)); then
  echo "drop_scan_row: no flop at chain 1 position 700 in $table"
  exit 1
fi
echo "drop_scan_row: chain 1 position 700 removed from $table"
