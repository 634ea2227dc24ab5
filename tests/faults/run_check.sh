#!/usr/bin/env bash
# Run project checks on the CPUs of the caller
set -euo pipefail

# Pass on the caller's CPUs, because each target pins itself to its own list
cpus=$(taskset -cp $$ | sed 's/.*: *//')
threads=$(nproc)
echo "run_check: $*, CPUs $cpus"
exec make --no-print-directory LANE_CPUS="$cpus" TOP_CPUS="$cpus" SIGNOFF_CPUS="$cpus" \
  SIGNOFF_THREADS="$threads" NUM_CORES="$threads" "$@"
