#!/usr/bin/env bash
# Deliberate test bug: every buffer and inverter of a netlist moved to SLVT
set -euo pipefail

netlist=$1

# Swap them in place, as a repair free to use SL cells would
sed -i -E 's/^( *)((INV|BUF|HB)[A-Za-z0-9]*)_ASAP7_75t_(R|L) /\1\2_ASAP7_75t_SL /' "$netlist"
echo "slvt_swap: $(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_SL ' "$netlist") SL cells in $netlist"
