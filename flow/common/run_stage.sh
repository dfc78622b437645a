#!/usr/bin/env bash
set -euo pipefail

stamp=$1
output=$2
key=$3
shift 3
[ "$1" = "--" ] || { echo "usage: run_stage.sh STAMP OUTPUT KEY -- INPUT... -- COMMAND..." >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "run_stage.sh: expected -- before the command" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "run_stage.sh: missing input $input" >&2; exit 1; }
done

# The digest covers file contents, not dates, because checkouts are laid out afresh.
digest=$( { printf '%s\n' "$key"; for input in "${inputs[@]}"; do printf '%s\n' "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$(basename "$stamp"): inputs unchanged, $output kept"
  exit 0
fi

# With RUN_STAGE_DRY set, a stage whose inputs changed is named and nothing runs (make stops there).
if [ -n "${RUN_STAGE_DRY:-}" ]; then
  echo "$(basename "$stamp"): would run (inputs changed or output missing)" >&2
  exit 1
fi

# A failed stage must leave no earlier output behind for later steps to read.
rm -f "$stamp" "$output"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
bash -c "$*"
echo "$digest" > "$stamp"
echo "$(basename "$stamp"): $(( $(date +%s) - start )) s"
