#!/usr/bin/env bash
# Unknown-value check in Poppy, four states from X: FOLDER TOP SEED -- FILE ...
# Cell timing is left out (-nospecify), so a netlist runs with zero delays.
set -euo pipefail

folder=$1
top=$2
seed=$3
shift 3
if [ "${1:-}" != "--" ]; then
  echo "usage: xcheck.sh FOLDER TOP SEED -- FILE ..." >&2
  exit 2
fi
shift

mkdir -p "$folder"
cd "$folder"
exec poppy sim --timescale 1ns/1ps -nospecify "$@" --top "$top" --seed "$seed" --threads 4 --build-threads 4
