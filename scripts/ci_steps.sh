#!/usr/bin/env bash
# Run make targets one after another, with each one's time, and a label before every line
# usage: ci_steps.sh LABEL "MAKE VARIABLES" TARGET...
set -uo pipefail

label=$1
variables=$2
shift 2

total_start=$(date +%s)
for target in "$@"; do
  start=$(date +%s)
  echo "ci $label: $target started"
  # Word splitting of the variables is intended: each is one NAME=VALUE
  # shellcheck disable=SC2086
  make --no-print-directory $variables "$target" 2>&1 | sed -u "s/^/[$label] /"
  status=${PIPESTATUS[0]}
  echo "ci $label: $target $(( $(date +%s) - start )) s, exit $status"
  if [ "$status" -ne 0 ]; then
    echo "ci $label: FAIL at $target"
    exit "$status"
  fi
done
echo "ci $label: all steps passed in $(( $(date +%s) - total_start )) s"
