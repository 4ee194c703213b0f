#!/usr/bin/env bash
# Four-state simulation of sync_bank in Icarus: no unknown control output after reset
# Usage: scripts/xcheck.sh [RTL folder, default rtl]
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/checks/xcheck
kit=${PDK_ROOT:-}/sky130A/libs.ref
sram_model=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cells="$kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
bench=tests/xcheck/sync_bank_xcheck.v

fail() {
    echo "FAIL $1 $2"
    exit 1
}

# Inputs and tools
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail tools "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail inputs "PDK_ROOT is not set"
for file in $sram_model $cells $bench $rtl/sync_bank.v; do
    [ -f "$file" ] || fail inputs "$file is missing"
done
mkdir -p $out

# SRAM model
# The kit's model reads mem before declaring it, which Icarus 13 refuses. The run-time copy declares it
# first, sets the timescale that the model lacks, and turns off its message on every access.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '1i `timescale 1ns/1ps' \
    $sram_model > $out/sram_model.v
declared=$(grep -n '^reg \[DATA_WIDTH-1:0\] mem \[0:RAM_DEPTH-1\];' $out/sram_model.v | cut -d: -f1)
first_use=$(grep -n 'mem\[' $out/sram_model.v | head -n 1 | cut -d: -f1)
if [ -z "$declared" ] || [ -z "$first_use" ] || [ "$declared" -ge "$first_use" ] || ! grep -q 'VERBOSE = 0 ;' $out/sram_model.v; then
    fail sram_model "the kit's SRAM model no longer matches the run-time edits"
fi
echo "PASS sram_model run-time copy declares mem at line $declared, first use at line $first_use"

# Compile
if ! iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY= -I$rtl -s sync_bank_xcheck -o $out/xcheck.vvp \
        $bench $cells $out/sram_model.v $rtl/*.v > $out/compile.log 2>&1; then
    grep -v timescale $out/compile.log | head -n 10
    fail compile "iverilog stopped, see $out/compile.log"
fi
echo "PASS compile $(ls $rtl/*.v | wc -l) RTL files from $rtl"

# Run
vvp -n $out/xcheck.vvp > $out/run.log 2>&1
status=$?
expected="control/lock_valid control/rwd_req_ready control/rwd_valid control/rwd_last control/rwd_err
control/s_axi_awready control/s_axi_wready control/s_axi_arready control/s_axi_bvalid control/s_axi_rvalid
control/irq control/scan_out data/lock_fields data/rwd_data data/s_axi_bresp data/s_axi_rdata traffic"
failures=0
for item in $expected; do
    line=$(grep -E "^XCHECK (PASS|FAIL) $item " $out/run.log | tail -n 1)
    if [ -z "$line" ]; then
        echo "FAIL $item not reported, see $out/run.log"
        failures=$((failures + 1))
        continue
    fi
    echo "${line#XCHECK }"
    [[ "$line" == "XCHECK PASS "* ]] || failures=$((failures + 1))
done
if grep -q "^XCHECK FAIL run stopped" $out/run.log; then
    echo "FAIL run stopped by its time limit"
    failures=$((failures + 1))
fi
if [ $status -ne 0 ] || ! grep -q "^XCHECK END" $out/run.log; then
    echo "FAIL run ended without its report (exit $status), see $out/run.log"
    failures=$((failures + 1))
fi
[ $failures -eq 0 ]
