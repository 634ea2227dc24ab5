#!/usr/bin/env bash
# Run-time platform copy of release 2.0
set -euo pipefail

# Release 2.0 builds every store bank from 256x32 macros, so neither the
# withdrawn 256x128 nor the 256x64 of the earlier releases may reach its flow.
withdrawn="fakeram_256x128 fakeram_256x64"

# Check that a platform holds no view of a withdrawn shape
check_platform() {
  local dir=$1 shape found status=0
  for shape in $withdrawn; do
    found=$(find "$dir" -name "*${shape}*"; grep -rlI --exclude-dir=gds "$shape" "$dir" || true)
    if [[ -n $found ]]; then
      echo "platform_2_0: FAIL, $dir still holds $shape:" >&2
      echo "$found" | sort -u >&2
      status=1
    else
      echo "platform_2_0: $dir holds no view of $shape"
    fi
  done
  return $status
}

if [[ ${1:-} == --check ]]; then
  check_platform "$2"
  exit
fi

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform_2_0/asap7}

# Macros with a single typical view get a copy per corner, so that each
# corner of a session loads a library of its own name.
corner_macros="fakeregfile_64x64 fakeram7_256x32"
corners="slow fast"

echo "platform_2_0: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# remove the withdrawn views
for shape in $withdrawn; do
  echo "platform_2_0: removing the views of $shape"
  find "$target_dir" -name "${shape}.*" -print -delete
done
check_platform "$target_dir"

# write corner copies of the macro libraries
for macro in $corner_macros; do
  for corner in $corners; do
    source_lib=$target_dir/lib/NLDM/$macro.lib
    corner_lib=$target_dir/lib/NLDM/${macro}_$corner.lib
    sed "s/^\( *\)library *( *$macro *)/\1library(${macro}_$corner)/" "$source_lib" >"$corner_lib"
    if ! grep -q "^ *library(${macro}_$corner)" "$corner_lib"; then
      echo "platform_2_0: no library line renamed in $corner_lib" >&2
      exit 1
    fi
    echo "platform_2_0: wrote $corner_lib"
  done
done

echo "platform_2_0: done"
