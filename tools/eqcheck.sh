#!/usr/bin/env bash
# Equivalence of a netlist to the RTL with eqcheck
set -euo pipefail

: "${EQ_TOP:?}" "${EQ_SOURCES:?}" "${EQ_NETLIST:?}" "${EQ_LIBS:?}" "${EQ_CLOCKS:?}"
root=$PWD
absolute() { for path in "$@"; do realpath "$path"; done; }

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=$(absolute $EQ_LIBS ${EQ_MACRO_LIBS:-})
sources=$(absolute $EQ_SOURCES)

# Write the reference without the removed outputs
remove=()
for port in ${EQ_REMOVE_PORTS:-}; do remove+=(--remove-port "$port"); done
echo "eqcheck: writing the reference of $EQ_TOP"
gatesyn ref --top "$EQ_TOP" $(printf -- '--lib %s ' $libs) "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# Copy the netlist, with the removed outputs turned into wires
echo "eqcheck: copying $EQ_NETLIST"
python3 - "$root/$EQ_NETLIST" "$work/in/net.v" ${EQ_REMOVE_PORTS:-} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    # drop the port from the module header
    text = re.sub(r'(module\s+\w+\s*\()([^;]*?)(\);)',
                  lambda m: m.group(1) + ','.join(
                      p for p in m.group(2).split(',') if p.strip() != port) + m.group(3),
                  text, count=1, flags=re.S)
    # declare it as a wire
    text, count = re.subn(r'\boutput\s+(\[[^\]]+\]\s*)?' + re.escape(port) + r'\s*;',
                          lambda m: 'wire ' + (m.group(1) or '') + port + ';', text, count=1)
    if count != 1:
        sys.exit(f'eqcheck: no output {port} in {source}')
open(target, 'w').write(text)
PYTHON

if [[ -n ${EQ_STAGES:-} ]]; then
  cp -r "$root/$EQ_STAGES" "$work/in/stages"
fi

# Write the job
quote() { local first=1; printf '['; for word in "$@"; do ((first)) || printf ', '; printf "'%s'" "$word"; first=0; done; printf ']'; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: $(quote $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote $EQ_CLOCKS)"
  if [[ -n ${EQ_CONSTANTS:-} ]]; then
    printf 'constants: {'
    first=1
    for pair in $EQ_CONSTANTS; do
      ((first)) || printf ', '
      printf '%s: %s' "${pair%%=*}" "${pair#*=}"
      first=0
    done
    echo '}'
  fi
  if [[ -n ${EQ_IGNORED_CELLS:-} ]]; then echo "ignored_cells: $(quote $EQ_IGNORED_CELLS)"; fi
  if [[ -n ${EQ_STAGES:-} ]]; then echo "hints: ['in/stages']"; fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: ${EQ_WALL_S:-1800}"
  echo "threads: ${NUM_CORES:-8}"
} >"$work/job.yaml"

echo "eqcheck: running in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: PASS, $EQ_NETLIST equals the RTL of $EQ_TOP" ;;
  1) echo "eqcheck: FAIL, $EQ_NETLIST differs from the RTL of $EQ_TOP" ;;
  *) echo "eqcheck: NO ANSWER (exit $status), which counts as a failure" ;;
esac
exit $status
