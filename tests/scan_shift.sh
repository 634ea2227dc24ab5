#!/usr/bin/env bash
# Scan shift simulation of a routed netlist
set -euo pipefail

: "${SCAN_TOP:?}" "${SCAN_NETLISTS:?}" "${SCAN_CELL_MODELS:?}" "${SCAN_TABLES:?}" "${SCAN_PORT_COUNT:?}" "${SCAN_OUT:?}" "${SIM_RUN:?}"
mkdir -p "$SCAN_OUT"

# Check the inputs, since a missing netlist or report is a failure
for file in $SCAN_NETLISTS ${SCAN_MODELS:-} $SCAN_CELL_MODELS; do
  if [[ ! -s $file ]]; then
    echo "scan_shift: FAIL, no file $file"
    exit 1
  fi
done

# Read the chain lengths. Each table entry is OFFSET:FILE, where FILE is the
# flow's scan report and OFFSET is the top port of its chain 0.
declare -A lengths
for entry in $SCAN_TABLES; do
  offset=${entry%%:*}
  table=${entry#*:}
  if [[ ! -s $table ]]; then
    echo "scan_shift: FAIL, no scan report $table"
    exit 1
  fi
  while read -r chain count; do
    port=$((offset + chain))
    if [[ -n ${lengths[$port]:-} ]]; then
      echo "scan_shift: FAIL, scan port $port is given twice"
      exit 1
    fi
    lengths[$port]=$count
  done < <(awk -F'\t' '
    NR == 1 { if ($1 != "chain" || $3 != "instance") { print "bad header" > "/dev/stderr"; exit 1 }; next }
    $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || NF != 3 { print "unparsed line " NR > "/dev/stderr"; exit 1 }
    { count[$1]++ }
    END { for (chain in count) print chain, count[chain] }' "$table")
done

plusargs=()
for ((port = 0; port < SCAN_PORT_COUNT; port++)); do
  if [[ -z ${lengths[$port]:-} ]]; then
    echo "scan_shift: FAIL, no chain for scan port $port"
    exit 1
  fi
  plusargs+=("length$port=${lengths[$port]}")
done
if ((${#lengths[@]} != SCAN_PORT_COUNT)); then
  echo "scan_shift: FAIL, ${#lengths[@]} chains in the reports for $SCAN_PORT_COUNT scan ports"
  exit 1
fi
echo "scan_shift: $SCAN_TOP, $SCAN_PORT_COUNT chains, lengths ${plusargs[*]}"

# simulate the shift
defines="SCAN_TOP=$SCAN_TOP SCAN_PORTS=$SCAN_PORT_COUNT"
if [[ ${SCAN_RING_CLOCK:-0} == 1 ]]; then
  defines+=" SCAN_RING_CLOCK"
fi
status=0
SIM_TOP=scan_shift_tb SIM_GATES=1 SIM_DEFINES="$defines" SIM_PLUSARGS="${plusargs[*]}" \
  SIM_FILES="$SCAN_CELL_MODELS ${SCAN_MODELS:-} $SCAN_NETLISTS tests/scan_shift_tb.sv" \
  SIM_LOG="$SCAN_OUT/scan_shift.log" "$SIM_RUN" || status=$?

# Pass only on the bench's own pass line and a clean exit
if ((status == 0)) && grep -q '^scan_shift: PASS' "$SCAN_OUT/scan_shift.log"; then
  echo "scan_shift: $SCAN_TOP PASS"
  exit 0
fi
echo "scan_shift: $SCAN_TOP FAIL (exit $status), log in $SCAN_OUT/scan_shift.log"
exit 1
