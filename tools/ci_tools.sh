#!/usr/bin/env bash
set -euo pipefail

# No package registry serves these, so a machine without one fails here.
missing=0
for tool in gatesyn laypnr eqcheck signoff verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1
for tool in gatesyn laypnr eqcheck; do
  "$tool" --version 2>&1 | head -1
done
