#!/usr/bin/env bash
# ---------------------------------------------------------------
# bench_check.sh  Directed runs of a level's bench on its RTL
# ---------------------------------------------------------------
set -uo pipefail

# Runs the bench as sign-off does (Verilator, from the root, with the
# first clock's period) for the named tests. With BENCH_FILL_BUFFERS set,
# the slice is built from a copy whose FILL_BUFFERS default is changed,
# because the bench must not override a parameter. BENCH_RTL_ROOT names
# another folder holding an rtl/ tree to build instead of the checkout's,
# for a run against an older or a broken copy.

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
build=${2:-}
shift 2 2> /dev/null
tests=("$@")
fill_buffers=${BENCH_FILL_BUFFERS:-}

fail() {
    echo "FAIL bench $level ${tests[*]:-}: $*"
    exit 1
}

case $level in
    lsic_slice) design=$root/designs/lsic_slice.json ; bench_top=lsic_slice_tb ;;
    lsic_top)   design=$root/design.json             ; bench_top=lsic_top_tb ;;
    *)          fail "usage: bench_check.sh lsic_slice|lsic_top build_folder test..." ;;
esac
[ -n "$build" ] && [ ${#tests[@]} -gt 0 ] || fail "usage: bench_check.sh lsic_slice|lsic_top build_folder test..."
if [ -n "$fill_buffers" ] && [ "$level" != lsic_slice ]; then
    fail "FILL_BUFFERS is set on the slice only"
fi

rtl_root=$root
if [ -n "${BENCH_RTL_ROOT:-}" ]; then
    rtl_root=$(cd "$BENCH_RTL_ROOT" 2> /dev/null && pwd) || fail "no folder $BENCH_RTL_ROOT"
fi

for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# sources and bench as design.json lists them, with the macro and clock gate models
read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for name in design[sys.argv[2]] if sys.argv[2] == "files" else design["bench"]["files"]:
    print(name)' "$design" "$1"
}
mapfile -t rtl < <(read_design files)
mapfile -t bench < <(read_design bench)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ -n "$period" ] || fail "cannot read $design"

rm -rf "$build"
mkdir -p "$build/src"
build=$(cd "$build" && pwd)
sources=()
for file in "${rtl[@]}"; do
    if [ -n "$fill_buffers" ] && [ "$file" = rtl/slice/lsic_slice.v ]; then
        sed "s/^\(  parameter FILL_BUFFERS = \)[0-9]$/\1$fill_buffers/" "$rtl_root/$file" > "$build/src/lsic_slice.v"
        grep -q "^  parameter FILL_BUFFERS = $fill_buffers$" "$build/src/lsic_slice.v" \
            || fail "no FILL_BUFFERS default found in $file"
        sources+=("$build/src/lsic_slice.v")
    else
        sources+=("$rtl_root/$file")
    fi
done
sources+=("$rtl_root"/rtl/models/*.v "$root/sim/ICGx1_ASAP7_75t_R.v")
for file in "${bench[@]}"; do
    sources+=("$root/$file")
done
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# compile
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
        --top-module $bench_top -Mdir "$build/obj" "${sources[@]}" > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    fail "compile failed, see $build/compile.log"
fi

# Each run passes only on BENCH PASS with no BENCH FAIL and a zero exit
# status, within its time limit.
status=0
for test in "${tests[@]}"; do
    log=$build/$test.log
    start=$SECONDS
    (cd "$root" && timeout 300 "$build/obj/V$bench_top" +test=$test +period_ns=$period) > "$log" 2>&1
    run_status=$?
    grep -E "^(ERROR|FIGURE|BENCH)" "$log" | head -n 20
    if [ $run_status -eq 124 ]; then
        echo "FAIL bench $level $test: timed out"
        status=1
    elif [ $run_status -ne 0 ] || grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
        echo "FAIL bench $level $test: see $log"
        status=1
    else
        echo "PASS bench $level $test${fill_buffers:+ at FILL_BUFFERS $fill_buffers}${BENCH_RTL_ROOT:+ on $rtl_root} in $((SECONDS - start)) s"
    fi
done
exit $status
