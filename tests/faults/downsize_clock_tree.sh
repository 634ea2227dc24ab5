#!/usr/bin/env bash
# Deliberate test bug: every clock buffer of the partition downsized to BUFx2
set -euo pipefail

netlist=build/flow/sched_lane/results/asap7/sched_lane/base/6_final.v

# Swap the tree's buffers in place, as a leakage recovery blind to the tree would
count=$(grep -cE '^ BUF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) clkbuf_' "$netlist" || true)
if ((count == 0)); then
  echo "downsize_clock_tree: no clock buffers in $netlist"
  exit 1
fi
sed -i -E 's/^ BUF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) (clkbuf_)/ BUFx2_ASAP7_75t_R \2/' "$netlist"
echo "downsize_clock_tree: $count clock buffers now BUFx2 in $netlist"
