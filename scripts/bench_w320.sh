#!/usr/bin/env bash
# The testbench's runs on rtoh built with B2_CHECK_WIDTH = 320, in Verilator.
#   scripts/bench_w320.sh          the RTL as it stands, must print W320 PASS
#   scripts/bench_w320.sh --bad    a run-time copy of rtoh_capture.v with one index changed, must fail
#
# signoff's bench builds the design once, with its parameters as written (B2_CHECK_WIDTH = 256), so
# the parts of rtoh_capture that only a 320-bit check switches on are reached by no signoff run. This
# check builds a run-time copy of the bench whose rtoh instance takes the bench's own B2_CHECK_WIDTH
# parameter, sets that parameter to 320, and runs every plusargs entry of design.json.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
case "${1:-}" in
    "") variant=rtl ;;
    --bad) variant=bad ;;
    *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac
work=$root/build/bench_w320/$variant
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "W320 FAIL $*"
    exit 1
}

# Tools and kit files
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
clock_gate=$root/tests/cases/scan/sky130_fd_sc_hd__sdlclkp.v
for file in "$kit_sram" "$clock_gate" "$root/design.json"; do
    [ -f "$file" ] || fail "missing $file"
done

# SRAM model: the kit's, in a copy with VERBOSE at 0 to keep every access out of the logs
sram=$work/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit_sram" > "$sram"
grep -q "parameter VERBOSE = 0" "$sram" || fail "VERBOSE not found in the kit SRAM model"

# Sources and runs, as design.json lists them
python3 - "$root/design.json" "$work" <<'EOF' || fail "design.json could not be read"
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
clock = design["clocks"][0]["period_ns"]
if bench["top"] != "rtoh_tb" or not bench["plusargs"]:
    sys.exit("unexpected bench entry")
with open(f"{work}/rtl.txt", "w") as f:
    f.write("\n".join(design["files"]) + "\n")
with open(f"{work}/bench.txt", "w") as f:
    f.write("\n".join(bench["files"]) + "\n")
with open(f"{work}/runs.txt", "w") as f:
    for plusargs in bench["plusargs"]:
        f.write(f"{plusargs} +period_ns={clock:g}\n")
EOF

rtl=()
while read -r file; do rtl+=("$root/$file"); done < "$work/rtl.txt"
if [ "$variant" = bad ]; then
    # SRAM 9's second result byte taken from slice 6 instead of slice 5
    mkdir -p "$work/rtl"
    cp "${rtl[@]}" "$work/rtl/"
    old='result_data[SLICE * (4 * (memory - 8) + 1) + 32 +: 8],'
    new='result_data[SLICE * (5 * (memory - 8) + 1) + 32 +: 8],'
    [ "$(grep -cF "$old" "$work/rtl/rtoh_capture.v")" -eq 1 ] \
        || fail "bad case: the line to change was not found exactly once"
    python3 - "$work/rtl/rtoh_capture.v" "$old" "$new" <<'EOF' || fail "bad case: the copy was not changed"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new))
EOF
    grep -qF "$new" "$work/rtl/rtoh_capture.v" || fail "bad case: the changed line is missing"
    rtl=()
    while read -r file; do rtl+=("$work/rtl/$(basename "$file")"); done < "$work/rtl.txt"
fi

bench=()
while read -r file; do
    if [ "$(basename "$file")" = rtoh_tb.sv ]; then
        # The copy's rtoh instance takes the bench's B2_CHECK_WIDTH
        sed 's/^  rtoh dut (/  rtoh #(.B2_CHECK_WIDTH(B2_CHECK_WIDTH)) dut (/' "$root/$file" > "$work/rtoh_tb.sv"
        [ "$(grep -c '^  rtoh #(.B2_CHECK_WIDTH(B2_CHECK_WIDTH)) dut ($' "$work/rtoh_tb.sv")" -eq 1 ] \
            || fail "the rtoh instance in $file was not found exactly once"
        bench+=("$work/rtoh_tb.sv")
    else
        bench+=("$root/$file")
    fi
done < "$work/bench.txt"
[ "${#bench[@]}" -ge 2 ] || fail "no bench files"
grep -q "^  parameter int B2_CHECK_WIDTH = 256;$" "$work/rtoh_tb.sv" || fail "the bench has no B2_CHECK_WIDTH parameter"

# Build, four threads. At -O0 the C++ compiles in under a minute, where the default takes about four.
timeout 1800 verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module rtoh_tb -GB2_CHECK_WIDTH=320 --Mdir "$work/obj" \
    "$clock_gate" "$sram" "${rtl[@]}" "${bench[@]}" \
    > "$work/build.log" 2>&1 || fail "verilator stopped, see $work/build.log"
[ -x "$work/obj/Vrtoh_tb" ] || fail "no simulator was built"

# Runs, four at a time, each with its exit status beside its log. Every register and SRAM word starts
# with a random value (seed 1), so a read of a word that no capture or result wrote gives no fixed value.
names=()
while read -r line; do
    name=$(echo "$line" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
    names+=("$name")
    log=$work/run.$name.log
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n || true; done
    # shellcheck disable=SC2086
    ( status=0; timeout 300 "$work/obj/Vrtoh_tb" +verilator+seed+1 +verilator+rand+reset+2 $line < /dev/null > "$log" 2>&1 || status=$?
      echo "$status" > "$log.status" ) &
done < "$work/runs.txt"
wait

failed=0
runs=0
for name in "${names[@]}"; do
    log=$work/run.$name.log
    runs=$((runs + 1))
    verdict=pass
    if [ ! -f "$log.status" ]; then
        verdict="no exit status"
    elif [ "$(cat "$log.status")" != 0 ]; then
        verdict="exit $(cat "$log.status")"
    elif grep -q "BENCH FAIL" "$log"; then
        verdict="BENCH FAIL"
    elif grep -Eq '^%(Error|Fatal)|Assertion failed' "$log"; then
        verdict="error"
    elif [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ]; then
        verdict="no BENCH PASS at the end"
    fi
    if [ "$verdict" = pass ]; then
        echo "W320 run $name: pass"
    else
        echo "W320 run $name: $verdict, see $log"
        grep -m 5 "^FAIL " "$log" || true
        failed=$((failed + 1))
    fi
done
[ "$runs" -gt 0 ] || fail "no runs"

if [ "$failed" -ne 0 ]; then
    echo "W320 FAIL $failed of $runs runs"
    exit 1
fi
echo "W320 PASS $runs runs"
