#!/usr/bin/env bash
# Timer wrapper for the own checks
set -euo pipefail

script=$1
log=$2
threads=${3:-4}

# Run one timing script in a fresh session, which stops at the first error
exec laypnr -threads "$threads" -no_init -no_splash -log "$log" -exit "$script"
