#!/usr/bin/env bash
# Flat timing, the flat clock report or its split by part of the tree, or the clock pins' skew limits, across both
# levels: scripts/flat_checks.sh timing|clock|split|skew
set -u
cd "$(dirname "$0")/.."

check=${1:-}
build_root=${BUILD_ROOT:-build}
stage=${FLAT_STAGE:-6_final}
top_stage=${TOP_STAGE:-7_eco}
estimate=${FLAT_ESTIMATE:-0}
estimate_stage=${ESTIMATE_STAGE:-3_place}
top=sync_bank
partition=correlator
corners="ss_100C_1v60 ff_n40C_1v95"
sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_liberty=$build_root/sram/$sram.lib
out=${FLAT_OUT:-build/checks/flat}/$check
cell_liberty=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

fail() {
    echo "FAIL $1 $2"
    exit 1
}

case $check in
    timing) modes="func shift" ;;
    clock|split) modes="func" ;;
    skew) modes="func shift"; corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95" ;;
    *) fail usage "scripts/flat_checks.sh timing|clock|split|skew" ;;
esac
for tool in sta openroad; do
    command -v $tool > /dev/null || fail tools "$tool is not installed"
done
[ -f "$sram_liberty" ] || fail inputs "$sram_liberty is missing (make BLOCK=$top synth writes it)"
mkdir -p $out
rm -f $out/*.log $out/*.tsv $out/*.txt

# Netlists and parasitics of both levels
# With FLAT_ESTIMATE=1 they come from the placed databases, with wires estimated from placement. That is
# only for work before routing, so every line then says so.
declare -A netlist spef
if [ "$estimate" = 1 ]; then
    for level in $partition $top; do
        db=$build_root/$level/$estimate_stage.odb
        [ -f $db ] || fail inputs "$db is missing"
        extra=""
        if [ $level = $top ]; then
            extra="$sram_liberty $build_root/$partition/${partition}_ss_100C_1v60.lib"
            for file in $extra; do
                [ -f $file ] || fail inputs "$file is missing"
            done
        fi
        if ! DB=$db NETLIST=$out/$level.v SPEF=$out/$level.spef LIBERTY=$cell_liberty EXTRA_LIBERTY="$extra" \
                openroad -no_init -exit scripts/export_netlist.tcl > $out/export_$level.log 2>&1 || [ ! -s $out/$level.spef ]; then
            fail inputs "openroad could not export $db, see $out/export_$level.log"
        fi
        netlist[$level]=$out/$level.v
        for corner in $corners; do
            spef[$level,$corner]=$out/$level.spef
        done
    done
    echo "NOTE every figure below rests on placement-estimated parasitics of $estimate_stage, not on extraction"
else
    for level in $partition $top; do
        level_stage=$stage
        [ $level = $top ] && level_stage=$top_stage
        db=$build_root/$level/$level_stage.odb
        netlist[$level]=$build_root/$level/$level_stage.v
        [ -f $db ] || fail inputs "$db is missing"
        [ -f ${netlist[$level]} ] || fail inputs "${netlist[$level]} is missing"
        for corner in $corners; do
            spef[$level,$corner]=$build_root/$level/${level_stage}_$corner.spef
            [ -f ${spef[$level,$corner]} ] || fail inputs "${spef[$level,$corner]} is missing: flat timing needs extracted parasitics (FLAT_ESTIMATE=1 gives a placement estimate)"
            [ $db -nt ${spef[$level,$corner]} ] && fail inputs "${spef[$level,$corner]} is older than $db"
        done
        [ $db -nt ${netlist[$level]} ] && fail inputs "${netlist[$level]} is older than $db"
    done
fi

# A flat layout names its nets with slashes, which the SPEF reader would take for hierarchy. Such a file is
# read from a copy whose divider is changed.
for key in "${!spef[@]}"; do
    file=${spef[$key]}
    if grep -m 1 -qE '^\*D_NET [^ ]*[^\\ ]/' $file; then
        copy=$out/$(basename ${file%.spef})_divider.spef
        [ -f $copy ] && [ $copy -nt $file ] || sed '0,/^\*DIVIDER \//s//*DIVIDER |/' $file > $copy
        spef[$key]=$copy
    fi
done

# Sessions, two at a time
declare -A script=([timing]=flat_timing [clock]=clock_report [split]=clock_split [skew]=clock_skew)
run_session() {
    local mode=$1 corner=$2
    env TOP=$top PARTITION=$partition MODE=$mode CORNER=$corner OUT=$out FLAT_ESTIMATE=$estimate \
        TOP_NETLIST=${netlist[$top]} PARTITION_NETLIST=${netlist[$partition]} \
        TOP_SPEF=${spef[$top,$corner]} PARTITION_SPEF=${spef[$partition,$corner]} SRAM_LIBERTY=$sram_liberty \
        sta -no_init -exit scripts/${script[$check]}.tcl \
        > $out/${mode}_$corner.log 2>&1
    echo $? > $out/${mode}_$corner.status
}
sessions=()
for corner in $corners; do
    for mode in $modes; do
        sessions+=("$mode $corner")
    done
done
running=0
for session in "${sessions[@]}"; do
    run_session $session &
    running=$((running + 1))
    if [ $running -ge 2 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

failures=0
for session in "${sessions[@]}"; do
    set -- $session
    log=$out/${1}_$2.log
    grep -E '^(PASS|FAIL) ' $log
    status=$(cat $out/${1}_$2.status 2>/dev/null || echo none)
    if [ "$status" != 0 ] || ! grep -qE '^(PASS|FAIL) ' $log; then
        failures=$((failures + 1))
        grep -qE '^FAIL ' $log || echo "FAIL session/$1/$2 sta ended with status $status before its report, see $log"
    fi
done
[ "$estimate" = 1 ] && echo "NOTE placement estimate, not a sign-off result"
[ $failures -eq 0 ]
