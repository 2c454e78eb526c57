#!/bin/sh
# Usage: tests/unit/run_sram_models.sh [MODEL_DIR]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
models=${1:-$root/models}
out=$root/build/soc/sram_models
rm -rf "$out"
verilator --binary --timing -Wall --threads 1 -j 2 \
  --top-module sram_models_tb -Mdir "$out" \
  "$models/fakeram_256x64.sv" "$models/fakeram7_64x256.sv" "$models/fakeram7_256x32.sv" \
  "$root/tests/unit/sram_model_bench.sv" "$root/tests/unit/sram_models_tb.sv" > "$out.log" 2>&1 || {
  cat "$out.log"
  exit 1
}
"$out/Vsram_models_tb" +verilator+seed+1
