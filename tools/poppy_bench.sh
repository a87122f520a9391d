#!/bin/bash
# Puccoon-DSC testbench in Poppy
# Usage: tools/poppy_bench.sh [NAME...]   (runs the tb/runs.txt entries whose name contains a NAME)
set -u
cd "$(dirname "$0")/.."
out=build/bench/poppy
mkdir -p "$out/models" "$out/logs"

# List the shared packages, then the own models or the kit's with its OR-ing write corrected
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
ls tb/macros/*.sv > "$out/files.f"
for name in $(grep -ho 'fakeram[0-9a-z_]*\|fakeregfile[0-9a-z_]*\|ICGx1_ASAP7_75t_L' rtl/*.sv | sort -u); do
  if [ -f "tb/macros/$name.v" ]; then
    echo "tb/macros/$name.v" >> "$out/files.f"
  else
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$name.v" > "$out/models/$name.v"
    echo "$out/models/$name.v" >> "$out/files.f"
  fi
done
ls rtl/*.sv >> "$out/files.f"
echo tb/puccoon_dsc_tb.sv >> "$out/files.f"

# Run each entry of the run list at the clock period of the design description
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do case "$name" in *"$word"*) wanted=1 ;; esac; done
    [ $wanted -eq 0 ] && continue
  fi
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  poppy sim -f "$out/files.f" --top puccoon_dsc_tb --seed "${seed:-1}" --threads 4 \
    $plusargs +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-40s PASS  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-40s FAIL  %6.1f s  (exit %d, %s)\n' "$name" "$seconds" $code "${verdict:-no verdict}"
    grep -m 2 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
  fi
done < tb/runs.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
