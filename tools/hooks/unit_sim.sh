#!/usr/bin/env bash
# Unit bench in the four-state simulator: FOLDER TOP SEED [NAME=VALUE ...] -- FILE ...
set -euo pipefail

folder=$1
top=$2
seed=$3
shift 3

parameters=()
while [ "$1" != "--" ]; do
  parameters+=(-G "$1")
  shift
done
shift

mkdir -p "$folder"
cd "$folder"
exec poppy sim "$@" --top "$top" --seed "$seed" "${parameters[@]}" --threads 2 --build-threads 2
