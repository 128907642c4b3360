#!/usr/bin/env bash
# Simulator wrapper for the own checks
set -euo pipefail

top=$1
file_list=$2
threads=${3:-4}
shift $(( $# < 3 ? $# : 3 ))

# Run from x in four states, with the cells' delays and checks off, and any further options
exec poppy sim -f "$file_list" --top "$top" -nospecify --threads "$threads" "$@"
