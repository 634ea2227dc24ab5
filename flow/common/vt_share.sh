#!/usr/bin/env bash
# Share of SLVT cells in a netlist
set -euo pipefail

netlist=$1
limit=${2:-25}

if [[ ! -s $netlist ]]; then
  echo "vt_share: no netlist $netlist" >&2
  exit 1
fi

# Count standard cells, taps, fillers and decaps aside
read -r total slvt lvt rvt < <(
  grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s' "$netlist" |
    grep -vE 'TAPCELL|FILLER|DECAP' |
    awk '{ n++; if ($1 ~ /_SL$/) s++; else if ($1 ~ /_L$/) l++; else r++ }
         END { printf "%d %d %d %d\n", n, s, l, r }'
)

if ((total == 0)); then
  echo "vt_share: no standard cells in $netlist" >&2
  exit 1
fi

share=$(awk -v s="$slvt" -v n="$total" 'BEGIN { printf "%.2f", 100 * s / n }')
echo "vt_share: $total cells, RVT $rvt, LVT $lvt, SLVT $slvt ($share%), limit $limit%"
if awk -v x="$share" -v y="$limit" 'BEGIN { exit !(x > y) }'; then
  echo "vt_share: FAIL, SLVT share $share% is above $limit%"
  exit 1
fi
echo "vt_share: PASS"
