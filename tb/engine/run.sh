#!/bin/bash
# Engine unit bench: tb/engine/run.sh WIDTH [SCHEDULE [SEED [vector options]]], bit-exact against the model.
# SCHEDULE is back-to-back, period or random. Extra options go to model/engine_vectors.py; the vectors of the
# standard order (--delays 128,64,32,16,8,4,2,1) must make the bench fail.
set -u
width=${1:?width 13 to 16}
schedule=${2:-back-to-back}
seed=${3:-7}
shift $(( $# < 3 ? $# : 3 ))
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/engine
vectors=$build/vectors_${width}_${schedule}_${seed}
objects=$build/objects_$width
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

passes=24
[ "$schedule" = random ] && passes=60
if ! (cd model && python3 engine_vectors.py "$vectors" --width "$width" --schedule "$schedule" --seed "$seed" \
    --passes "$passes" "$@"); then
  echo "ENGINE FAIL no vectors"
  exit 1
fi

# the simulator is rebuilt on every run, so the bench never runs stale RTL
rm -rf "$objects"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
    -GW="$width" --top-module twill_engine_tb -Mdir "$objects" \
    tb/engine/twill_engine_tb.sv rtl/twill_engine.sv rtl/twill_engine_stage.sv rtl/twill_engine_delay.sv \
    rtl/twill_engine_sram_delay.sv rtl/twill_twiddle_stage.sv rtl/twill_twiddle_rom.sv \
    rtl/twill_twiddle_multiplier.sv rtl/twill_clock_gate.sv rtl/twill_sram_2p_256x32.sv \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$objects.log" 2>&1; then
  grep -E "%Error" "$objects.log" | head -20
  echo "ENGINE FAIL the bench does not compile"
  exit 1
fi

"$objects/Vtwill_engine_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +vectors="$vectors" \
  > "$vectors/simulation.log" 2>&1
grep -E "^(cycle|width|ENGINE)" "$vectors/simulation.log" | tail -n 25
if grep -q "^ENGINE PASS" "$vectors/simulation.log" && ! grep -q "^ENGINE FAIL" "$vectors/simulation.log"; then
  exit 0
fi
grep -q "^ENGINE" "$vectors/simulation.log" || echo "ENGINE FAIL the simulation ended without a verdict"
exit 1
