#!/usr/bin/env bash
# Simulator run of a testbench
set -euo pipefail
work=$1
top=$2
shift 2
mkdir -p "$work"
exec poppy sim --threads 4 --build-threads 4 --cache "$work/cache" --timescale 1ns/1ps -DFUNCTIONAL --top "$top" "$@"
