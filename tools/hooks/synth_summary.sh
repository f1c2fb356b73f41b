#!/usr/bin/env bash
set -euo pipefail
grep -h "^Note: \[FLOW-040\]" "$1" | sed 's/^Note: \[FLOW-040\] //'
