#!/usr/bin/env bash
# Run-time platform copy
set -euo pipefail

# The memory release withdraws the 256x128 shape, so no view of it may
# reach the flow.
withdrawn=fakeram_256x128

# Check that a platform holds no view of the withdrawn shape
check_platform() {
  local dir=$1 found
  found=$(find "$dir" -name "*${withdrawn}*"; grep -rlI --exclude-dir=gds "$withdrawn" "$dir" || true)
  if [[ -n $found ]]; then
    echo "platform: FAIL, $dir still holds $withdrawn:" >&2
    echo "$found" | sort -u >&2
    return 1
  fi
  echo "platform: $dir holds no view of $withdrawn"
}

if [[ ${1:-} == --check ]]; then
  check_platform "$2"
  exit
fi

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}

# Macros with a single typical view get a copy per corner, so that each
# corner of a session loads a library of its own name.
corner_macros="fakeregfile_64x64 fakeram_256x64"
corners="slow fast"

echo "platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

echo "platform: removing the views of $withdrawn"
find "$target_dir" -name "${withdrawn}.*" -print -delete
check_platform "$target_dir"

# Write corner copies of the macro libraries
for macro in $corner_macros; do
  for corner in $corners; do
    source_lib=$target_dir/lib/NLDM/$macro.lib
    corner_lib=$target_dir/lib/NLDM/${macro}_$corner.lib
    sed "s/^library *( *$macro *)/library(${macro}_$corner)/" "$source_lib" >"$corner_lib"
    if ! grep -q "^library(${macro}_$corner)" "$corner_lib"; then
      echo "platform: no library line renamed in $corner_lib" >&2
      exit 1
    fi
    echo "platform: wrote $corner_lib"
  done
done

echo "platform: done"
