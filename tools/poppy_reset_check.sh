#!/bin/bash
# Four-state reset check in Poppy
# Usage: tools/poppy_reset_check.sh [--rtl] [--netlist NETLIST]
set -u
cd "$(dirname "$0")/.."
out=build/checks/reset_x
mkdir -p "$out/models"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
designs=()
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) designs+=(rtl) ;;
    --netlist) designs+=(netlist); netlist=$2; shift ;;
    *) echo "reset-x: unknown argument $1"; exit 2 ;;
  esac
  shift
done
[ ${#designs[@]} -gt 0 ] || designs=(rtl)

# List the macro models: own ones, else the kit's with its OR-ing write corrected
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
ls tb/macros/*.sv > "$out/macros.f"
for name in $(grep -ho 'fakeram[0-9a-z_]*\|fakeregfile[0-9a-z_]*' $rtl_files | sort -u); do
  if [ -f "tb/macros/$name.v" ]; then
    echo "tb/macros/$name.v" >> "$out/macros.f"
  else
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$name.v" > "$out/models/$name.v"
    echo "$out/models/$name.v" >> "$out/macros.f"
  fi
done

passed=0
failed=0
for design in "${designs[@]}"; do
  list="$out/$design.f"
  log="$out/$design.log"
  cp "$out/macros.f" "$list"

  # The RTL instantiates the clock gate cell, the netlist every kit cell
  if [ "$design" = rtl ]; then
    echo tb/macros/ICGx1_ASAP7_75t_L.v >> "$list"
    printf '%s\n' $rtl_files >> "$list"
    options=()
  else
    if [ ! -f "$netlist" ]; then
      echo "reset-x: netlist: FAIL no netlist at $netlist"
      failed=$((failed + 1))
      continue
    fi
    python3 scripts/cell_models.py --out "$out/cells" --own tb/macros/ICGx1_ASAP7_75t_L.v >> "$list" || exit 1
    echo tb/macros/ICGx1_ASAP7_75t_L.v >> "$list"
    echo "$netlist" >> "$list"
    options=(-nospecify)
  fi
  echo tb/reset_x_tb.sv >> "$list"

  # Run from the unknown start
  echo "reset-x: $design: poppy sim -f $list --top reset_x_tb ${options[*]} --threads 4 > $log"
  start=$(date +%s.%N)
  poppy sim -f "$list" --top reset_x_tb "${options[@]}" --threads 4 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep '^RESET-X' "$log" | sed "s/^RESET-X/reset-x: $design:/"
  if [ $code -eq 0 ] && grep -q '^RESET-X PASS' "$log"; then
    passed=$((passed + 1))
    printf 'reset-x: %s: PASS in %.1f s\n' "$design" "$seconds"
  else
    failed=$((failed + 1))
    printf 'reset-x: %s: FAIL in %.1f s (exit %d)\n' "$design" "$seconds" $code
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
  fi
done
# Seen to fail on a copy of the placed netlist whose status_error register
# holds its own value (its D pin on its QN net): status_error stayed unknown
# at all 32 checked edges.
echo "reset-x: $passed passed, $failed failed"
[ $failed -eq 0 ]
