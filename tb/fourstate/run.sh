#!/bin/bash
# Four-state simulation of the RTL with the kit models: no control output may be unknown after a reset.
# Extra arguments go to the simulation, for example +unknown_reset, which must make it fail.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/fourstate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# the kit's cell models bring many notes on their timing checks, which Icarus does not model
if ! iverilog -g2012 -DFUNCTIONAL -s twill_fde_fourstate_tb -o "$build/fourstate.vvp" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    rtl/*.sv tb/fourstate/twill_fde_fourstate_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry" "$build/compile.log" | head -20
  echo "FOURSTATE FAIL the four-state simulation does not compile"
  exit 1
fi

vvp -n "$build/fourstate.vvp" "$@" > "$build/simulation.log" 2>&1
grep -E "^(unknown|FOURSTATE)" "$build/simulation.log"
if tail -n 5 "$build/simulation.log" | grep -q "^FOURSTATE PASS"; then
  exit 0
fi
grep -q "^FOURSTATE" "$build/simulation.log" || echo "FOURSTATE FAIL the simulation ended without a verdict"
exit 1
