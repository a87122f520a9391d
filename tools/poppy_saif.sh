#!/bin/bash
# Netlist activity in Poppy
# Usage: tools/poppy_saif.sh FILE_LIST TOP BUILD_DIR SAIF [+PLUSARG...]
set -u
files=$1
top=$2
build=$3
saif=$4
shift 4
mkdir -p "$build"

# Compile with SAIF tracing, names with a leading underscore included
echo "poppy-saif: poppy verilate --top-module $top into $build/obj"
poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --build-jobs 4 -Mdir "$build/obj" -o sim -f "$files" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "poppy-saif: build failed (exit $status), see $build/build.log"
  exit $status
fi

# Run with the activity written to the SAIF file
echo "poppy-saif: $build/obj/sim $* +saif=$saif"
exec "$build/obj/sim" "$@" "+saif=$saif"
