#!/usr/bin/env bash
# Apply a patch to a copy of the sources, cleanly or not at all
set -euo pipefail
patch_file=$1
target=$2

# Try it first: no fuzz, no offset, no reversed or failed hunk
if ! output=$(patch -p1 -d "$target" --dry-run -F0 -N < "$patch_file" 2>&1); then
  echo "apply_patch: $patch_file does not apply to $target:"
  echo "$output"
  exit 1
fi
if grep -E -q "offset|fuzz|Reversed|FAILED|malformed|Only garbage" <<< "$output"; then
  echo "apply_patch: $patch_file does not apply cleanly to $target:"
  echo "$output"
  exit 1
fi

# Apply it
patch -p1 -d "$target" -F0 -N --no-backup-if-mismatch --quiet < "$patch_file"
echo "apply_patch: $patch_file applied"
