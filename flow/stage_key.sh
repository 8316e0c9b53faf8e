#!/bin/sh
# ----------------------------------------------------------------------------
# stage_key.sh : rewrite a stage key when its inputs change
# ----------------------------------------------------------------------------
key=$1
shift
mkdir -p "$(dirname "$key")"

# Files by content, other words as written
for item in "$@"; do
  if [ -f "$item" ]; then
    sha256sum "$item"
  else
    printf '%s\n' "$item"
  fi
done > "$key.new.$$"

if cmp -s "$key.new.$$" "$key"; then
  rm -f "$key.new.$$"
else
  mv "$key.new.$$" "$key"
fi
