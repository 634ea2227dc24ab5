#!/usr/bin/env bash
# Deliberate test bug: one partition register cut from its clock tree
set -euo pipefail

netlist=build/flow/sched_lane/results/asap7/sched_lane/base/6_final.v

# Tie the clock pin of the enable register low, as a bad ECO would leave it
sed -i -E 's/^( SDFHx[0-9]+_ASAP7_75t_[A-Z]+ \\enable_q\$_DFF_P_  \(\.CLK\()clknet_[A-Za-z0-9_]+\)/\11'"'"'b0)/' "$netlist"
if ! grep -qF "enable_q\$_DFF_P_  (.CLK(1'b0)" "$netlist"; then
  echo "cut_clock_pin: enable_q not found in $netlist"
  exit 1
fi
echo "cut_clock_pin: enable_q clock pin tied low in $netlist"
