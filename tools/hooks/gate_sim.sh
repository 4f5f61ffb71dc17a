#!/usr/bin/env bash
# Zero-delay gate-level run in the simulator: FOLDER TOP THREADS -- FILE ...
set -euo pipefail

folder=$1
top=$2
threads=$3
shift 4

cd "$folder"
exec poppy sim "$@" --top "$top" -nospecify --threads "$threads" --build-threads "$threads"
