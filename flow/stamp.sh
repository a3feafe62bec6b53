#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift

# SETTINGS
settings=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  settings+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "stamp: no -- before the input files of $stamp" >&2; exit 1; }
shift

# INPUT CONTENT
# Build files are named relative to the build folder, so that a stamp holds for a build kept under another path. A
# build file that is not there yet reads as absent, which only a dry run sees.
content=$(
  for setting in "${settings[@]}"; do
    echo "$setting"
  done
  for file in "$@"; do
    name=${file#"$BUILD"/}
    [ "$name" = "$file" ] || name=BUILD/$name
    if [ -f "$file" ]; then
      echo "$(sha256sum < "$file" | cut -d ' ' -f 1)  $name"
    elif [[ $name == BUILD/* ]]; then
      echo "absent  $name"
    else
      echo "stamp: missing input $file" >&2
      exit 1
    fi
  done
)

# REWRITE ONLY ON A CHANGE
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$content" ]; then
  exit 0
fi
changed=$(
  if [ -f "$stamp" ]; then
    comm -13 <(sort "$stamp") <(sort <<< "$content") | sed -E 's/^[0-9a-f]{64}  |^absent  //; s/=.*//' | tr '\n' ' '
  else
    echo "no stamp yet"
  fi
)
echo "stamp $(basename "$stamp"): ${changed% }"
mkdir -p "$(dirname "$stamp")"
echo "$content" > "$stamp.new"
mv "$stamp.new" "$stamp"
