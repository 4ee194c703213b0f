#!/usr/bin/env bash
# Hand-off copies and manifest: scripts/handoff.sh BUILD_ROOT LEVEL:STAGE...
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "handoff: $*" >&2
    exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/handoff.sh BUILD_ROOT LEVEL:STAGE..."
build_root=$1
shift
corners=${CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
openroad=${OPENROAD:-openroad -no_init -exit}
out=$build_root/handoff
sources=$build_root/handoff.sources

rm -rf "$out"
mkdir -p "$out"
: > "$sources"

# One file into the hand-off, with where it came from
take() {
    local source=$1 name=$2 stage=$3
    [ -s "$source" ] || fail "$source is missing or empty"
    cp "$source" "$out/$name"
    printf '%s\t%s\t%s\n' "$name" "$source" "$stage" >> "$sources"
}

# An abstract view must come from the stage that is handed off.
abstract_from() {
    local report=$1 stage=$2
    [ -f "$report" ] || fail "$report is missing"
    grep -q " from $stage\(,\|$\)" "$report" || fail "$report: $(cat "$report"), not from $stage"
}

for item in "$@"; do
    level=${item%%:*}
    stage=${item#*:}
    build=$build_root/$level
    mkdir -p "$out/$level"

    # Layout and abstracts
    take "$build/$stage.gds" "$level/$level.gds" "$stage"
    abstract_from "$build/reports/abstract_lef.txt" "$stage"
    take "$build/$level.lef" "$level/$level.lef" "$stage/abstract"
    for corner in $corners; do
        abstract_from "$build/reports/abstract_$corner.txt" "$stage"
        take "$build/${level}_$corner.lib" "$level/${level}_$corner.lib" "$stage/abstract"
    done

    # Netlists and parasitics
    # The stage's own netlist has no supply pins, so the one with them is written from the stage's database.
    take "$build/$stage.v" "$level/$level.v" "$stage"
    [ -s "$build/$stage.odb" ] || fail "$build/$stage.odb is missing or empty"
    $openroad /dev/stdin > "$build_root/handoff_$level.log" 2>&1 <<EOF || fail "supply netlist of $level failed, see $build_root/handoff_$level.log"
read_db $build/$stage.odb
write_verilog -include_pwr_gnd $out/$level/$level.pg.v
EOF
    printf '%s\t%s\t%s\n' "$level/$level.pg.v" "$build/$stage.odb" "$stage" >> "$sources"
    for corner in $corners; do
        take "$build/${stage}_$corner.spef" "$level/${level}_$corner.spef" "$stage"
    done

    # Constraints by mode
    for mode in func shift; do
        take "constraints/${level}_$mode.sdc" "$level/${level}_$mode.sdc" checkout
    done
done

python3 scripts/handoff_manifest.py --handoff "$out" --sources "$sources" --build-root "$build_root" --run "${RUN_NAME:-}"
