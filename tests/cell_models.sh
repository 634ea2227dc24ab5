#!/usr/bin/env bash
# ASAP7 cell models in every flavour
set -euo pipefail

source_dir=$1
target=$2

# The platform models only the R flavour. The L and SL cells have the same
# functions, so their models are renamed copies, less the primitives that the
# R models already define.
cells=("$source_dir"/asap7sc7p5t_*_RVT_*.v "$source_dir"/empty.v)
if [[ ! -e ${cells[0]} ]]; then
  echo "cell_models: no R cell models in $source_dir" >&2
  exit 1
fi

# Keep the first of the primitives that every file repeats
mkdir -p "$(dirname "$target")"
awk '/^primitive /{skip = seen[$2]++} !skip{print} /^endprimitive/{skip=0}' "${cells[@]}" >"$target.tmp"
for flavour in L SL; do
  awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' "${cells[@]}" |
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" >>"$target.tmp"
done
mv "$target.tmp" "$target"
echo "cell_models: $(grep -c '^module ' "$target") cell models in $target"
