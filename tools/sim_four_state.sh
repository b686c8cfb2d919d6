#!/bin/sh
# Four-state simulation hook
#
# Usage: tools/sim_four_state.sh FILE_LIST TOP LOG [PLUSARG...]
# Runs the simulator in four states on the files listed in FILE_LIST, with the
# kit's cell models and every timing check off, and returns its exit status.

set -e
files=$1
top=$2
log=$3
shift 3
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  --threads 4 --seed 1 "$@" > "$log" 2>&1
