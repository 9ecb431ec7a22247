#!/usr/bin/env bash
# ===========================================================================
# loss_table.sh  Lost cycles of the sustained run by cause
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/loss}
test=${2:-sustained}
cases=${3:-tests/cases}
window=${4:+"+loss_first=$4 +loss_last=$5"}
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Clock gate cell as a latch and an AND
cat > "$out/cells.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
CELL

# Simulator build as the bench check makes it, with the monitor bound in
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe \
  --top-module umq_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
  "$out/cells.sv" tb/models/*.sv $rtl tb/umq_tb.sv tb/perf/umq_loss_monitor.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vumq_tb.mk -j 4 OPT_FAST=-O1 >> "$out/build.log" 2>&1

"$out/obj/bench" +verilator+seed+1 +test="$test" +cases="$cases" $window +period_ns=0.84 \
  +loss_trace="$out/trace.txt" > "$out/$test.log"
grep -E '^LOSS|FIGURE|BENCH' "$out/$test.log"

# Pass counts and head waits from the event trace. The replays model the
# release 1.0 pipeline and are run on that release's trace.
python3 scripts/loss_replay.py --measure "$out/trace.txt" | tee "$out/passes.log"
