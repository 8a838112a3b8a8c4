#!/usr/bin/env bash
# Simulator run of a testbench
set -euo pipefail
work=$1
tops=$2
shift 2
threads=${THREADS:-4}

# Take TOP[,TOP...], and NAME=VALUE words as parameters of the tops
args=()
for top in ${tops//,/ }; do
    args+=(--top "$top")
done
for word in "$@"; do
    if [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*= ]]; then
        args+=(-G "$word")
    else
        args+=("$word")
    fi
done

mkdir -p "$work"
exec poppy sim --threads "$threads" --build-threads "$threads" --cache "$work/cache" --timescale 1ns/1ps -DFUNCTIONAL \
    "${args[@]}"
