#!/bin/sh
# Adapt unit bench: "run.sh [TAPS...]" with Verilator (default 2), "run.sh icarus" with Icarus.
# Both also run the directed butterfly bench.
set -e
cd "$(dirname "$0")/../../.."
out=build/adapt/unit
mkdir -p "$out"
engine="rtl/adapt.sv rtl/adapt_window.sv rtl/adapt_sequencer.sv rtl/adapt_fft_datapath.sv
    rtl/adapt_basis.sv rtl/adapt_complex_multiplier.sv rtl/adapt_multiplier.sv
    rtl/adapt_block_shift.sv rtl/adapt_coefficient_update.sv rtl/adapt_twiddle_rom.sv"
sources="rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_256x64.sv
    rtl/capture.sv rtl/capture_window.sv $engine
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv
    tests/unit/adapt/adapt_tb.sv"
butterfly="$engine tests/unit/adapt/butterfly_tb.sv"

if [ "$1" = icarus ]; then
    iverilog -g2012 -s butterfly_tb -o "$out/butterfly_tb.vvp" $butterfly
    vvp -n "$out/butterfly_tb.vvp" | tee "$out/butterfly_icarus.log"
    grep -q "^BUTTERFLY PASS" "$out/butterfly_icarus.log"
    iverilog -g2012 -s adapt_tb -o "$out/adapt_tb.vvp" $sources
    vvp -n "$out/adapt_tb.vvp" | tee "$out/icarus.log"
    grep -q "^BENCH PASS" "$out/icarus.log"
    exit 0
fi

verilator --binary --timing -j "${UNIT_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module butterfly_tb -Mdir "$out/butterfly" $butterfly \
    > "$out/butterfly.build.log" 2>&1 || { cat "$out/butterfly.build.log"; exit 1; }
"$out/butterfly/Vbutterfly_tb" | tee "$out/butterfly.log"
grep -q "^BUTTERFLY PASS" "$out/butterfly.log"

for taps in ${*:-2}; do
    verilator --binary --timing -j "${UNIT_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
        -GTAPS="$taps" --top-module adapt_tb -Mdir "$out/taps$taps" $sources \
        > "$out/taps$taps.build.log" 2>&1 || { cat "$out/taps$taps.build.log"; exit 1; }
    "$out/taps$taps/Vadapt_tb" | tee "$out/taps$taps.log"
    grep -q "^BENCH PASS" "$out/taps$taps.log"
done
