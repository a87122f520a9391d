#!/bin/bash
# Netlist simulation in Poppy
# Usage: tools/poppy_sim.sh FILE_LIST TOP [+PLUSARG...]
set -u
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" -nospecify --threads 4 "$@"
