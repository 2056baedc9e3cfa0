#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/core/unit}
rtl=${RTL_DIR:-$root/rtl}
library=$PDK_ROOT/ihp-sg13g2/libs.ref
lanes_list=${*:-4 5 6 7 8}

sources=(
  "$rtl/core_engine.sv"
  "$rtl/ring_writer.sv"
  "$rtl/line_ring.sv"
  "$rtl/correlator.sv"
  "$rtl/correlator_lane.sv"
  "$rtl/multiply_accumulate.sv"
  "$rtl/prefix_adder.sv"
  "$rtl/accumulator.sv"
  "$rtl/sram_1p.sv"
  "$rtl/clock_gate.sv"
  "$root/tests/unit/core_engine_tb.sv"
)

models=(
  -v "$library/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$library/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  -v "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  -v "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# build all widths first, three jobs at a time
for lanes in $lanes_list; do
  mkdir -p "$build/lanes$lanes"
  verilator --binary --timing --assert -j 1 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module core_engine_tb -GLANES="$lanes" \
    --Mdir "$build/lanes$lanes" -o core_engine_tb \
    "${sources[@]}" "${models[@]}" > "$build/lanes$lanes/build.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
done
wait

status=0
total_passed=0
total_failed=0
for lanes in $lanes_list; do
  if [ ! -x "$build/lanes$lanes/core_engine_tb" ]; then
    echo "LANES $lanes: build failed, see $build/lanes$lanes/build.log"
    status=1
    continue
  fi
  log="$build/lanes$lanes/run.log"
  (cd "$root" && "$build/lanes$lanes/core_engine_tb" +seed="$lanes" +verilator+quiet > "$log" 2>&1) || true
  grep -E "cycles a line|lags and|MISS|passed, .* failed|Assertion|%Error" "$log" | sed "/^LANES/!s/^/LANES $lanes: /" | head -30
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    total_passed=$((total_passed + BASH_REMATCH[1]))
    total_failed=$((total_failed + BASH_REMATCH[2]))
    [ "${BASH_REMATCH[2]}" -eq 0 ] || status=1
  else
    total_failed=$((total_failed + 1))
    status=1
  fi
done
echo "$total_passed passed, $total_failed failed"
exit $status
