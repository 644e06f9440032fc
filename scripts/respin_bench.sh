#!/usr/bin/env bash
# Respin testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/respin_bench}")
revision=${REVISION:-B}
change1_only=${CHANGE1_ONLY:-0}
threads=${THREADS:-2}
run_seconds=${RUN_SECONDS:-60}

case "$revision" in
    A | B | C) ;;
    *)
        echo "respin_bench: REVISION must be A, B or C" >&2
        exit 2
        ;;
esac
for tool in verilator make patch python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "respin_bench: $tool is not installed" >&2
        exit 1
    fi
done

# The new runs stay out of the designs' run lists, which sign-off caps at twelve.
slice_new_runs=("+test=zero_total" "+test=vectors +file=@VECTORS@/slice_zero_total.hex")
top_new_runs=("+test=drop_seen" "+test=drop_meeting")
revc_patches=(change1_zero_total_hash.patch change1_bench.patch change2_drop_seen.patch change2_bench.patch)
release_1_1_aging=$root/eco/release_1_1/revc_aging.patch
vector_files=(slice_random.hex slice_fallbacks.hex slice_inflight.hex slice_id2.hex slice_zero_total.hex)

passed=0
failed=0
failures=()

# Read one key of a design's description
design_key() {
    python3 -c "
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == 'files':
    for pattern in design['files']:
        for path in sorted(glob.glob(pattern)):
            print(path)
elif key == 'models':
    for name in design['macros']:
        if os.path.exists('models/%s.v' % name):
            print('models/%s.v' % name)
elif key == 'bench_files':
    print('\n'.join(design['bench']['files']))
elif key == 'period':
    print(design['clocks'][0]['period_ns'])
else:
    value = design['bench'][key]
    print('\n'.join(value) if isinstance(value, list) else value)
" "designs/$1.json" "$2"
}

# Copy the checkout's sources and apply patches from eco/
make_copy() {
    local copy=$1
    shift
    rm -rf "$copy"
    mkdir -p "$copy"
    for folder in rtl tb model models tests designs; do
        cp -r "$root/$folder" "$copy/"
    done
    for name in "$@"; do
        echo "== apply eco/$name"
        if ! patch -d "$copy" -p1 --batch --forward --no-backup-if-mismatch -i "$root/eco/$name"; then
            echo "respin_bench: eco/$name does not apply" >&2
            exit 1
        fi
    done
}

# Put back the master table of release 1.1, which lowered every quality at a visit, by reversing
# the master table's part of the aging change that release 1.1's revision C applied as a patch
old_master_table() {
    local copy=$1
    echo "== master table of release 1.1 from the reverse of eco/release_1_1/revc_aging.patch"
    if ! awk '/^diff / { keep = ($0 ~ /rtl\/top\/aps_master_table.sv/) } keep' "$release_1_1_aging" >"$copy/master_table.patch" \
        || ! grep -q '^+++ b/rtl/top/aps_master_table.sv' "$copy/master_table.patch"; then
        echo "respin_bench: no master table part in $release_1_1_aging" >&2
        exit 1
    fi
    if ! patch -d "$copy" -p1 -R --batch --no-backup-if-mismatch -i "$copy/master_table.patch"; then
        echo "respin_bench: the master table part of $release_1_1_aging does not reverse" >&2
        exit 1
    fi
}

# Run the reference model's self-checks in a copy
model_checks() {
    local copy=$1
    echo "== model self-checks"
    if (cd "$copy" && python3 -m unittest discover -s model -p 'test_*.py') >"$copy/model.log" 2>&1; then
        echo "   pass  model"
        passed=$((passed + 1))
    else
        tail -n 20 "$copy/model.log" | sed 's/^/   /'
        echo "   FAIL  model; see $copy/model.log"
        failed=$((failed + 1))
        failures+=("model")
    fi
}

# Write revision B's vector files, which the vector runs then read instead of tests/cases
make_vectors() {
    local copy=$1
    echo "== vector files, revision B, into $copy/vectors"
    if ! (cd "$copy" && python3 model/gen_slice_vectors.py --revision B --out "$copy/vectors" "${vector_files[@]}") >"$copy/vectors.log" 2>&1; then
        tail -n 20 "$copy/vectors.log"
        echo "respin_bench: the vector files were not written" >&2
        exit 1
    fi
    grep -E "cycles$" "$copy/vectors.log" | sed 's/^/   /'
}

# Model the kit's clock gate by its Liberty function: a latch open while CLK is low, ANDed with CLK.
write_cells() {
    cat >"$1/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    logic enabled;
    always_latch begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end
    assign GCLK = CLK & enabled;
endmodule
EOF
}

# Build one design's testbench with the options of sign-off's bench check
build_bench() {
    local copy=$1
    local design=$2
    local out=$copy/sim/$design
    local top folder start
    local sources=()
    local models=()
    local benches=()
    local includes=()
    mkdir -p "$out"
    top=$(cd "$copy" && design_key "$design" top)
    mapfile -t sources < <(cd "$copy" && design_key "$design" files)
    mapfile -t models < <(cd "$copy" && design_key "$design" models)
    mapfile -t benches < <(cd "$copy" && design_key "$design" bench_files)
    for folder in $(printf '%s\n' "${sources[@]}" "${benches[@]}" | xargs -n 1 dirname | sort -u); do
        includes+=("-I$folder")
    done
    write_cells "$out"

    echo "== build $design testbench ($top)"
    start=$SECONDS
    if ! (cd "$copy" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" \
            --cc --main --exe --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique \
            --output-groups "$threads" --output-split-cfuncs 1000 "${includes[@]}" -I. \
            "$out/cells.sv" "${models[@]}" "${sources[@]}" "${benches[@]}") >"$out/build.log" 2>&1; then
        grep -m 5 "%Error" "$out/build.log" | sed 's/^/   /'
        echo "   the $design testbench does not build; see $out/build.log"
        return
    fi
    if ! make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >"$out/compile.log" 2>&1; then
        tail -n 10 "$out/compile.log" | sed 's/^/   /'
        echo "   the $design testbench does not compile; see $out/compile.log"
        return
    fi
    echo "   built in $((SECONDS - start)) s"
}

# Run one set of plusargs and print its result, where expect is pass, fail, or r1 for a failure
# in which the slices read quality 0 for the R1 entry
run_one() {
    local copy=$1
    local design=$2
    local plusargs=${3//@VECTORS@/$copy/vectors}
    local expect=$4
    local out=$copy/sim/$design
    local period name log code verdict start seconds
    period=$(cd "$copy" && design_key "$design" period)
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g' -e 's|file=.*/|file=|')
    log=$out/run.$name.log
    if [ ! -x "$out/obj/bench" ]; then
        echo "   FAIL  $design $name: no testbench to run"
        failed=$((failed + 1))
        failures+=("$design:$name")
        return
    fi

    # Pass the plusargs unquoted, since one entry can hold several.
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$copy" && timeout "$run_seconds" "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period") >"$log" 2>&1
    code=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

    # judge the log as sign-off does
    if [ "$code" -eq 124 ]; then
        verdict="no verdict after $run_seconds s"
    elif grep -qE "%(Error|Fatal)" "$log"; then
        verdict="simulator error: $(grep -m 1 -E "%(Error|Fatal)" "$log")"
    elif grep -q "^BENCH FAIL" "$log"; then
        verdict=$(grep -m 1 "^BENCH FAIL" "$log")
    elif ! grep -q "^BENCH PASS" "$log"; then
        verdict="no verdict, exit code $code"
    elif [ "$code" -ne 0 ]; then
        verdict="BENCH PASS with exit code $code"
    else
        verdict="BENCH PASS"
    fi

    if [ "$expect" = pass ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "   pass  $design $name ($seconds s)"
        passed=$((passed + 1))
    elif [ "$expect" = fail ] && [[ "$verdict" == "BENCH FAIL"* ]]; then
        echo "   fails as expected  $design $name ($seconds s), first error:"
        grep -m 1 "ERROR" "$log" | sed 's/^/         /'
        passed=$((passed + 1))
    elif [ "$expect" = r1 ] && [[ "$verdict" == "BENCH FAIL"* ]] && grep -qE "r1: group .* read quality 0 in [1-9][0-9]* of" "$log"; then
        echo "   fails as expected, the known R1 behaviour  $design $name ($seconds s):"
        grep -m 1 -E "r1: group .* read quality 0 in" "$log" | sed 's/^/         /'
        passed=$((passed + 1))
    else
        echo "   FAIL  $design $name ($seconds s): $verdict, expected $expect; see $log"
        grep -m 5 "ERROR" "$log" | sed 's/^/         /'
        failed=$((failed + 1))
        failures+=("$design:$name")
    fi
}

# Run a design's base runs, on revision B's vector files where the copy has them.
# A third argument names another design file whose run list is taken instead.
run_base() {
    local copy=$1
    local design=$2
    local listed=${3:-$2}
    local runs=()
    local plusargs
    mapfile -t runs < <(cd "$copy" && design_key "$listed" plusargs)
    echo "== $design: ${#runs[@]} base runs of $listed"
    for plusargs in "${runs[@]}"; do
        if [ -d "$copy/vectors" ]; then
            plusargs=${plusargs//+file=tests\/cases\//+file=@VECTORS@/}
        fi
        run_one "$copy" "$design" "$plusargs" pass
    done
}

# Run new runs, each expected to pass or to fail
run_new() {
    local copy=$1
    local design=$2
    local expect=$3
    shift 3
    if [ "$expect" = r1 ]; then
        echo "== $design: $# new runs, each expected to fail as design review case R1 describes"
    else
        echo "== $design: $# new runs, each expected to $expect"
    fi
    for plusargs in "$@"; do
        run_one "$copy" "$design" "$plusargs" "$expect"
    done
}

# Revision B: both changes, or change 1 alone
if [ "$revision" = B ]; then
    patches=(change1_zero_total_hash.patch change1_bench.patch)
    top_runs=()
    if [ "$change1_only" != 1 ]; then
        patches+=(change2_drop_seen.patch change2_bench.patch)
        top_runs=("${top_new_runs[@]}")
    fi
    copy=$build/revision_b
    echo "respin_bench: revision B in $copy"
    make_copy "$copy" "${patches[@]}"

    model_checks "$copy"
    make_vectors "$copy"

    build_bench "$copy" aps_slice
    run_base "$copy" aps_slice
    run_new "$copy" aps_slice pass "${slice_new_runs[@]}"
    build_bench "$copy" aps_top
    run_base "$copy" aps_top
    run_new "$copy" aps_top pass "${top_runs[@]}"
fi

# Revision A: the base runs on the checkout as it is, then the new runs on revision A's RTL, where they must fail
if [ "$revision" = A ]; then
    copy=$build/revision_a
    echo "respin_bench: revision A in $copy"
    make_copy "$copy"
    build_bench "$copy" aps_slice
    run_base "$copy" aps_slice
    build_bench "$copy" aps_top
    run_base "$copy" aps_top

    patches=(change1_bench.patch)
    top_runs=()
    if [ "$change1_only" != 1 ]; then
        patches+=(change2_bench.patch)
        top_runs=("${top_new_runs[@]}")
    fi
    copy=$build/revision_a_new_runs
    echo "respin_bench: new runs on revision A's RTL in $copy"
    make_copy "$copy" "${patches[@]}"
    make_vectors "$copy"
    build_bench "$copy" aps_slice
    run_new "$copy" aps_slice fail "${slice_new_runs[@]}"
    if [ "${#top_runs[@]}" -gt 0 ]; then
        build_bench "$copy" aps_top
        run_new "$copy" aps_top fail "${top_runs[@]}"
    fi
fi

# Revision C: revision B's sources, with revision C's own run list
if [ "$revision" = C ]; then
    copy=$build/revision_c
    echo "respin_bench: revision C in $copy"
    make_copy "$copy" "${revc_patches[@]}"

    model_checks "$copy"
    make_vectors "$copy"

    build_bench "$copy" aps_slice
    run_base "$copy" aps_slice
    run_new "$copy" aps_slice pass "${slice_new_runs[@]}"
    build_bench "$copy" aps_top
    run_base "$copy" aps_top aps_top_revc
    run_new "$copy" aps_top pass "+test=r1"
fi

# The R1 run on revision A's or B's sources with the master table of release 1.1, where it must fail
if [ "$revision" != C ]; then
    patches=()
    if [ "$revision" = B ]; then
        patches=(change1_zero_total_hash.patch change1_bench.patch)
        if [ "$change1_only" != 1 ]; then
            patches+=(change2_drop_seen.patch change2_bench.patch)
        fi
    fi
    copy=$build/revision_${revision,,}_r1
    echo "respin_bench: the R1 run on revision $revision's sources with release 1.1's master table in $copy"
    make_copy "$copy" "${patches[@]}"
    old_master_table "$copy"
    build_bench "$copy" aps_top
    run_new "$copy" aps_top r1 "+test=r1"
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "respin_bench: not as expected: ${failures[*]}"
fi
echo "respin_bench: revision $revision, $passed as expected, $failed not"
[ "$failed" -eq 0 ]
