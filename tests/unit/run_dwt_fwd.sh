#!/bin/sh
# Run the forward wavelet engine unit bench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dwt_fwd
seed=${SEED:-1}
mkdir -p "$out"

# Write vectors from the model
echo "run_dwt_fwd: vectors, seed $seed"
python3 "$root/tests/unit/dwt_fwd_vectors.py" --out "$out" --seed "$seed"

# Build the bench
echo "run_dwt_fwd: building"
verilator --binary --timing --assert -DFUNCTIONAL -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dwt_fwd_tb --Mdir "$out/obj" -o dwt_fwd_tb \
  "$root/tests/unit/unit_bench_pkg.sv" "$root/rtl/xdn_grade_pkg.sv" "$root/rtl/mem_test_pkg.sv" "$root/tests/unit/dwt_fwd_tb.sv" \
  "$root/rtl/dwt_fwd.sv" "$root/rtl/fwd_level.sv" "$root/rtl/fwd_predict.sv" "$root/rtl/fwd_update.sv" \
  "$root/rtl/fwd_column_state.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram_tp_256x32.sv" \
  "$root/rtl/mem_test_tp.sv" "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$root/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Run it
echo "run_dwt_fwd: running"
"$out/obj/dwt_fwd_tb" +vectors="$out" +seed="$seed" $(cat "$out/vectors.args") | tee "$out/run.log"
grep -q '^PASS dwt_fwd' "$out/run.log"
