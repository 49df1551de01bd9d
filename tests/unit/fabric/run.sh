#!/bin/bash
# Fabric-side unit bench over several clock pairs; the last line is BENCH PASS or BENCH FAIL
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="${BUILD_DIR:-/var/cache/suwannee/work/fabric}"
mkdir -p "$build"

sources=(
  "$root/rtl/common/pdcp_sync_bit.sv"
  "$root/rtl/common/pdcp_sync_vector.sv"
  "$root/rtl/common/pdcp_reset_sync.sv"
  "$root/rtl/common/pdcp_async_fifo.sv"
  "$root/rtl/top/pdcp_command_ingress.sv"
  "$root/rtl/top/pdcp_completion_egress.sv"
  "$root/rtl/top/pdcp_axi_read.sv"
  "$root/rtl/top/pdcp_axi_write.sv"
  "$root/rtl/top/pdcp_fabric_side.sv"
  "$here/pdcp_fabric_side_tb.sv"
)

if ! verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
    --timescale 1ps/1ps -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-ZERODLY \
    --top-module pdcp_fabric_side_tb -Mdir "$build/obj" -o pdcp_fabric_side_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# core and fabric periods in ps: the specified pair, near-equal, core slower, and two wider ratios
pairs=("943 1250" "943 951" "1250 943" "943 1800" "700 1250")
status=0
for pair in "${pairs[@]}"; do
  read -r core fabric <<< "$pair"
  for seed in 1 2; do
    log="$build/run_${core}_${fabric}_${seed}.log"
    "$build/obj/pdcp_fabric_side_tb" +core_period="$core" +fabric_period="$fabric" \
      +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet > "$log" 2>&1
    result=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
    echo "== core $core ps, fabric $fabric ps, seed $seed: $result"
    grep -E '^(ERROR|POWERUP|RATE|RESET|DRAIN|DROP|CUT|FIRST|DELIVERED|DEPARTED)' "$log" | head -n 60
    if [ "$result" != "BENCH PASS" ]; then
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
