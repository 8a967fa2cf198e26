#!/bin/bash
# Simulation of a testbench

set -euo pipefail
if [ $# -lt 4 ]; then
    echo "usage: tools/simulate.sh rtl|gates TOP FILE_LIST LOG [PLUSARG...]" >&2
    exit 2
fi
kind=$1
top=$2
file_list=$3
log=$4
shift 4

# Run a gate netlist without the cells' timing, from the unknown state
options=()
case $kind in
    rtl) ;;
    gates) options+=(-nospecify) ;;
    *) echo "simulate: unknown kind '$kind'" >&2; exit 2 ;;
esac

# Compile and run in four states; an \$error or a failed assertion ends it with exit 1
poppy sim -f "$file_list" --top "$top" --threads "${THREADS:-2}" --seed "${SEED:-1}" "${options[@]}" "$@" > "$log" 2>&1
