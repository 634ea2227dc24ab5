#!/usr/bin/env bash
# Content stamp of a stage
set -euo pipefail

# Print run when the hash of the inputs differs from the stamp's or an output
# is missing, else keep. With --write, record the hash after a run. An input
# is a file, a folder (all its files) or a word such as +name=value.

write=0
if [[ ${1:-} == --write ]]; then
  write=1
  shift
fi
stamp=$1
shift

inputs=()
outputs=()
seen_separator=0
for word in "$@"; do
  if [[ $word == -- ]]; then
    seen_separator=1
  elif ((seen_separator)); then
    outputs+=("$word")
  else
    inputs+=("$word")
  fi
done

# Hash names and contents in a fixed order
digest() {
  local word
  for word in "${inputs[@]}"; do
    if [[ $word == +* ]]; then
      printf 'word %s\n' "$word"
    elif [[ -d $word ]]; then
      find "$word" -type f | LC_ALL=C sort | while read -r file; do
        printf 'file %s %s\n' "$file" "$(sha256sum <"$file" | cut -d' ' -f1)"
      done
    elif [[ -f $word ]]; then
      printf 'file %s %s\n' "$word" "$(sha256sum <"$word" | cut -d' ' -f1)"
    else
      echo "changed.sh: input $word does not exist" >&2
      return 1
    fi
  done | sha256sum | cut -d' ' -f1
}

hash=$(digest)

if ((write)); then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
  exit 0
fi

for file in "${outputs[@]}"; do
  if [[ ! -e $file ]]; then
    echo "$(basename "$stamp"): $file is missing" >&2
    echo run
    exit 0
  fi
done
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$(basename "$stamp"): inputs unchanged, kept" >&2
  echo keep
  exit 0
fi
echo "$(basename "$stamp"): inputs changed" >&2
echo run
