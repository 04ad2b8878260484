#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
usage="usage: scripts/reset_xcheck.sh [--netlist FILE | --final FILE] [--selftest CASE]"

netlist=""
kind=rtl
case_file=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist|--final)
            [ $# -ge 2 ] || { echo "$usage"; exit 2; }
            netlist="$2"
            kind=netlist
            [ "$1" = --final ] && kind=final
            shift 2 ;;
        --selftest)
            [ $# -ge 2 ] || { echo "$usage"; exit 2; }
            case_file="$2"
            shift 2 ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

work="${XCHECK_WORK:-$root/build/checks/reset_xcheck}/$kind"
cycles="${XCHECK_CYCLES:-500}"
limit="${XCHECK_TIMEOUT:-600}"
bench="$root/tests/reset_xcheck/reset_xcheck_tb.sv"
cell_scan="$root/tests/reset_xcheck/netlist_cells.py"

name="reset_xcheck"
if [ -n "$case_file" ]; then
    name="reset_xcheck self-test"
    work="$work/selftest_$(basename "$case_file" .sed)"
fi

# items of the bench, each judged in each bist_mode
items=(lane0_ready lane1_ready live_valid bulk_in_ready bulk_out_valid rec_valid rec_last
       bist_done bist_fail status live_data rec_data bulk_out_data)

# Items that take no sample, by bist_mode, with the reason. Any other item
# without a sample fails. The bench sends one STATUS command and nothing
# else, so the reset of rec_data and bulk_out_data is not checked.
declare -A no_sample_reason=(
    ["0 rec_data"]="the STATUS command makes no record"
    ["0 bulk_out_data"]="the STATUS command unloads no bitmap"
    ["1 status"]="no command is sent in bist_mode"
    ["1 live_data"]="no command is sent in bist_mode, so no live word leaves"
    ["1 rec_data"]="rec_valid is held low in bist_mode"
    ["1 bulk_out_data"]="bulk_out_valid is held low in bist_mode"
)

fail() {
    echo "FAIL  $*"
    echo "$name: FAIL"
    exit 1
}

case "$cycles$limit" in
    *[!0-9]*) fail "XCHECK_CYCLES and XCHECK_TIMEOUT must be whole numbers" ;;
esac

# find the tools and the kit models
for tool in iverilog vvp python3 sed timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
memories="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
# Take the kit's macro model, whose array and outputs start unknown, rather
# than the bench model, which starts its outputs at zero and would hide an X.
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v")
for file in "${models[@]}" "$bench" "$cell_scan"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# collect the design, RTL from design.json or the netlist
if [ -n "$netlist" ]; then
    [ -r "$netlist" ] || fail "cannot read netlist $netlist"
    design=("$netlist")
    top_file="$netlist"
    label="netlist $netlist"
    [ "$kind" = final ] && label="final netlist $netlist"
else
    mapfile -t design < <(python3 -c '
import json, sys
config = json.load(open(sys.argv[1]))
if config["top"] != "fac_slice":
    sys.exit("design.json: top is " + config["top"])
for name in config["files"]:
    print(sys.argv[2] + "/" + name)
' "$root/design.json" "$root") || fail "cannot read the file list of design.json"
    [ ${#design[@]} -gt 0 ] || fail "design.json lists no files"
    top_file=""
    for file in "${design[@]}"; do
        [ -r "$file" ] || fail "cannot read $file"
        grep -q '^module fac_slice\b' "$file" && top_file="$file"
    done
    [ -n "$top_file" ] || fail "no file of design.json holds module fac_slice"
    label="RTL of design.json"
fi
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log
echo "reset_xcheck: $label, kit cell models and the kit SRAM model (FUNCTIONAL), $cycles cycles"

# Unroll, in a copy of the RTL, the loops that Icarus cannot compile (see
# scripts/unroll_loops.py). The copy is the same code with constant indices.
if [ -z "$netlist" ]; then
    for index in "${!design[@]}"; do
        file="${design[$index]}"
        copy="$work/$(basename "$file" .sv).unrolled.sv"
        unrolled=$(python3 "$root/scripts/unroll_loops.py" "$file" "$copy") || fail "cannot unroll the loops of $file"
        if [ "$unrolled" -gt 0 ]; then
            echo "reset_xcheck: $unrolled loops of $(basename "$file") unrolled for Icarus in $copy"
            design[$index]="$copy"
        fi
    done
fi

# Keep fill, decap and antenna cells in the netlist. Their kit models have
# no output, so they drive no net and cannot hide or make an unknown.
if [ -n "$netlist" ]; then
    python3 "$cell_scan" "$netlist" "${models[@]}" || fail "the kit models do not cover $netlist"
fi

# put the bad case into a copy of the top file
if [ -n "$case_file" ]; then
    [ -r "$case_file" ] || fail "cannot read $case_file"
    case "$(basename "$case_file")" in
        xcheck_lane0_no_reset.sed) expect='^FAIL  lane0_ready '; lines=1 ;;
        xcheck_final_lane0_no_reset.sed) expect='^FAIL  lane0_ready '; lines=any ;;
        xcheck_live_valid_stuck.sed) expect='^FAIL  live_data: no sample'; lines=1 ;;
        *) fail "no expected result for $(basename "$case_file")" ;;
    esac
    copy="$work/$(basename "$top_file").case"
    sed -f "$case_file" "$top_file" > "$copy" || fail "cannot apply $case_file"
    changed=$(diff "$top_file" "$copy" | grep -c '^>')
    if [ "$lines" = any ]; then
        [ "$changed" -gt 0 ] || fail "$(basename "$case_file") changed no line of $top_file"
    else
        [ "$changed" = "$lines" ] || fail "$(basename "$case_file") changed $changed lines of $top_file, expected $lines"
    fi
    echo "reset_xcheck: self-test with $(basename "$case_file") applied to a copy of $top_file, $changed lines changed"
    for index in "${!design[@]}"; do
        [ "${design[$index]}" = "$top_file" ] && design[$index]="$copy"
    done
fi

# compile
echo "reset_xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
compile_log="$work/compile.log"
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
    "${models[@]}" "${design[@]}" "$bench" > "$compile_log" 2>&1
status=$?
# The kit cell models draw one note for each edge-sensitive ifnone path.
# Icarus ignores specify blocks without -gspecify, so the notes are only counted.
notes=$(grep -c 'ifnone with an edge-sensitive path' "$compile_log")
others=$(grep -v 'ifnone with an edge-sensitive path' "$compile_log" | grep -c .)
echo "reset_xcheck: $notes specify-path notes from the kit cell models, $others other compiler lines (in $compile_log)"
if [ "$status" = 124 ]; then
    fail "compile timed out after $limit s"
elif [ "$status" != 0 ]; then
    grep -v 'ifnone with an edge-sensitive path' "$compile_log" | grep -E 'error|sorry: .*not supported\b' | head -n 30
    fail "compile failed (exit $status), see $compile_log"
fi

# simulate each mode from an unknown start
if [ -n "$case_file" ]; then
    modes=(0)
else
    modes=(0 1)
fi
result_log="$work/result.log"
verdict=PASS
passed=0
not_applicable=0
for mode in "${modes[@]}"; do
    run_log="$work/bist_mode$mode.log"
    echo "reset_xcheck: running bist_mode $mode"
    timeout "$limit" vvp -n "$work/reset_xcheck.vvp" "+bist_mode=$mode" "+cycles=$cycles" 2>&1 | tee "$run_log"
    status=${PIPESTATUS[0]}
    if [ "$status" = 124 ]; then
        echo "FAIL  bist_mode $mode timed out after $limit s" | tee -a "$result_log"
        verdict=FAIL
        continue
    elif [ "$status" != 0 ]; then
        echo "FAIL  bist_mode $mode: vvp exit $status" | tee -a "$result_log"
        verdict=FAIL
        continue
    elif ! grep -q "^XCHECK END bist_mode=$mode " "$run_log"; then
        echo "FAIL  bist_mode $mode: the bench did not reach its end, see $run_log" | tee -a "$result_log"
        verdict=FAIL
        continue
    fi
    grep -q '^FAIL' "$run_log" && verdict=FAIL

    # judge each item
    echo "reset_xcheck: items in bist_mode $mode"
    for item in "${items[@]}"; do
        reason="${no_sample_reason[$mode $item]:-}"
        if grep -q "^FAIL  $item " "$run_log"; then
            line="FAIL  $item: see $run_log"
        elif grep -q "^NONE  $item " "$run_log" && [ -n "$reason" ]; then
            line="N/A   $item: no sample, $reason"
            not_applicable=$((not_applicable + 1))
        elif grep -q "^NONE  $item " "$run_log"; then
            line="FAIL  $item: no sample, where samples are expected"
        elif grep -q "^PASS  $item " "$run_log"; then
            line="PASS  $item"
            passed=$((passed + 1))
            [ -n "$reason" ] && line="$line, sampled although listed as taking no sample"
        else
            line="FAIL  $item: no result line"
        fi
        case "$line" in FAIL*) verdict=FAIL ;; esac
        echo "$line" | tee -a "$result_log"
    done
done

# a self-test passes only when the bench ran to its end and the expected item failed
if [ -n "$case_file" ]; then
    if grep -q '^XCHECK END bist_mode=0 ' "$work/bist_mode0.log" 2>/dev/null \
        && cat "$work/bist_mode0.log" "$result_log" | grep -q "$expect"; then
        echo "$name: PASS, the check failed with $(basename "$case_file") as it must (${expect#^})"
        exit 0
    fi
    echo "$name: FAIL, the check did not fail with $(basename "$case_file") (${expect#^})"
    exit 1
fi

echo "$name: $verdict ($label), $passed items passed and $not_applicable not applicable over bist_mode ${modes[*]}"
[ "$verdict" = PASS ]
