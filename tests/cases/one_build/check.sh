#!/bin/sh
# One build: make signoff-layouts on the stand-in flow runs every stage once
# Usage: check.sh OUT [EDIT], where EDIT is a sed script for the copy's
# flow/stages.mk or a whole stages.mk to put in its place. OUT must lie
# outside the working tree or in its build folder, which is not copied.
set -eu
out=$1
edit=${2:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)

# Copy of the working tree with an empty build folder
rm -rf "$out"
mkdir -p "$out/tree/build"
out=$(cd "$out" && pwd)
(cd "$root" && tar --exclude=./build --exclude=./.git -cf - .) | tar -xf - -C "$out/tree"
case "$edit" in
    "") ;;
    *.sed) sed -i -f "$edit" "$out/tree/flow/stages.mk" ;;
    *) cp "$edit" "$out/tree/flow/stages.mk" ;;
esac

# The manifest records the commit and the changed files
git -C "$out/tree" init -q

# The bank mapping takes the model some 12 s to work out and has no bearing
# on the stages, so a stand-in newer than the model is put in its place.
mkdir -p "$out/tree/build/handoff/pmem"
echo "Bank mapping: stand-in of the one-build check" > "$out/tree/build/handoff/pmem/bank_mapping.rst"

# Stand-in flow, synthesis, sign-off's extraction and tools
stub=$out/tree/tests/cases/one_build
mkdir -p "$out/stub"
python3 "$stub/stub_files.py" def "$out/stub/layout.def" pmem
python3 "$stub/stub_files.py" lib "$out/stub/view.lib" @NAME@
status=0
make -C "$out/tree" --no-print-directory signoff-layouts THREADS=2 \
    FLOW_HOME="$stub/flow" STUB_FILES="$out/stub" SYNTHESIZE="$stub/synthesize" SIGNOFF="$stub/signoff" FLOW_TOOLS= \
    SPARE_CHECK="$stub/spare_check" \
    > "$out/signoff.log" 2>&1 || status=$?
if [ $status != 0 ]; then
    tail -20 "$out/signoff.log"
    echo "CANNOT RUN one_build: make signoff-layouts stopped with status $status ($out/signoff.log)"
    exit 2
fi

# Each stage of each level exactly once
expected=$out/expected.txt
for level in pmem_bank pmem; do
    for stage in synthesis floorplan placement "clock tree" routing "timing ECO" finishing; do
        echo "$stage of $level"
    done
done > "$expected"
failed=0
while read -r line; do
    runs=$(grep -cxF "$line" "$out/signoff.log" || true)
    if [ "$runs" != 1 ]; then
        echo "FAIL one_build: $line ran $runs times"
        failed=1
    fi
done < "$expected"
grep -n -x -E "(clock tree|routing|timing ECO|finishing) of pmem|inputs of .* changed|make --no-print-directory .*" \
    "$out/signoff.log" | grep -v -- "-f $stub/flow/Makefile" > "$out/stages.txt" || true
if [ $failed != 0 ]; then
    echo "stage lines of the run ($out/stages.txt):"
    cat "$out/stages.txt"
    exit 1
fi
echo "PASS one_build: $(wc -l < "$expected") stages of make signoff-layouts, each run once"
