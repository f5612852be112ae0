#!/bin/bash
# Probe (125 MHz grade): where the bench's host test puts its writes of 1 to
# IRQ_STATUS[2] against the POC state change that sets the bit. It builds a
# scratch copy of the patched bench with one display line added after the
# test reads each write's distance from the rise of irq, and runs the host
# test at the clock periods given. The copy is not the bench that sign-off
# runs and is never committed; the bench itself is locked.
#   host_gaps.sh OUT_DIR PERIOD_NS...
# Prints, for each period, each try's delay and the distances (gap less the
# acting edge, in clk_cfg cycles) of its eight writes; a write meets the
# step where the distance is 0.
set -euo pipefail
out=$1
shift
[ $# -ge 1 ] || { echo "usage: host_gaps.sh OUT_DIR PERIOD_NS..." >&2; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
tb=$root/build/eco1/src/tb
rtl=$root/build/eco1/src/rtl
[ -f "$tb/frgw_tb.sv" ] || { echo "host_gaps: $tb/frgw_tb.sv missing (make eco-sources)" >&2; exit 2; }
mkdir -p "$out"
cp "$tb"/*.sv "$out"/
line='          gap = cycles_from(answered[k], irq_rise_at) / 2;'
count=$(grep -cF "$line" "$out/frgw_tb.sv" || true)
[ "$count" -eq 1 ] || { echo "host_gaps: the bench's gap line found $count times, not once" >&2; exit 2; }
python3 - "$out/frgw_tb.sv" "$line" <<'EOF'
import sys
path, line = sys.argv[1], sys.argv[2]
text = open(path).read()
probe = line + '\n          $display("PROBE try %0d delay %0d write %0d distance %0d", tries, delay, k, gap - acting);'
open(path, "w").write(text.replace(line, probe))
EOF
# The SRAM wrappers instantiate the kit's macros, whose behavioural models
# come from the kit; the modules that sign-off adds to watch a run are not
# needed here.
[ -n "${PDK_ROOT:-}" ] || { echo "host_gaps: PDK_ROOT is not set" >&2; exit 2; }
models=""
for master in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$rtl"/*.sv | sort -u); do
  model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$master.v
  [ -f "$model" ] || { echo "host_gaps: no model $model" >&2; exit 2; }
  models="$models $model"
done
models="$models $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
# The clock gate's model is the scan test's; the clock mux gets one here.
cat > "$out/sg13g2_mux2_2.v" <<'MODEL'
module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
MODEL
models="$models $root/tests/scan_shift/sg13g2_slgcp_1.v $out/sg13g2_mux2_2.v"
sources=$(ls "$rtl"/*.sv | grep -v frgw_pkg.sv)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module frgw_tb -o bench --x-initial unique --x-assign unique \
  -I"$out" -I"$rtl" $models "$rtl/frgw_pkg.sv" $sources "$out/frgw_tb_pkg.sv" "$out/frgw_tb_channel.sv" \
  "$out/frgw_tb_fabric.sv" "$out/frgw_tb_cluster.sv" "$out/frgw_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log" >&2; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1 \
  || { tail -20 "$out/make.log" >&2; exit 1; }
for period in "$@"; do
  log=$out/host_$period.log
  (cd "$root" && "$out/obj/bench" +verilator+seed+1 +test=host +period_ns="$period") > "$log" 2>&1 || true
  n=$(grep -c '^PROBE' "$log" || true)
  [ "$n" -gt 0 ] || { echo "host_gaps: no probe line at $period ns" >&2; tail -5 "$log" >&2; exit 1; }
  echo "period $period ns: $(grep -o 'host: [0-9]* tries.*' "$log" || echo 'no summary line')"
  awk '/^PROBE/ {d[$3] = $5; g[$3] = g[$3] " " $9} END {for (t in d) print t, d[t], g[t]}' "$log" \
    | sort -n | awk '{printf "  try %2d delay %d:", $1, $2; for (i = 3; i <= NF; i++) printf " %3d", $i; print ""}'
done
