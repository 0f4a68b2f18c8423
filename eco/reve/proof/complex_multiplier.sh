#!/bin/sh
# =============================================================================
# complex_multiplier.sh : revision E complex multiplier proved equal to D's
# =============================================================================

# Run from the project root: eco/reve/proof/complex_multiplier.sh [WORK]
set -eu

work=${1:-build/proof/complex_multiplier}
module=dcc_complex_multiplier
source=rtl/$module.sv
checker=eco/reve/proof/pipeline_algebra.py

fail() {
    echo "complex_multiplier: FAIL ($1)"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Revision D takes the multiplier unpatched, so its source is the released
# file. Revision E's is that file with every revision E patch that names it,
# in the order that the design copy applies them.
if grep -l -s "^+++ b/$source" eco/revd/rtl/*.patch > /dev/null; then
    fail "a revision D patch changes $source"
fi
cp "$source" "$work/reference.sv"
cp "$source" "$work/revised.sv"
patches=0
for patch in $(ls eco/reve/rtl/*.patch | sort); do
    if grep -q "^+++ b/$source" "$patch"; then
        patch -s --fuzz=0 "$work/revised.sv" < "$patch" || fail "$patch does not apply"
        patches=$((patches + 1))
    fi
done
[ "$patches" -gt 0 ] || fail "no revision E patch changes $source"

# A carry of 1 in place of 2 for the subtracted rows, which shows only in
# the sum that subtracts, must be found.
sed -e "s/{33'd0, negate_real, 1'b0}/{34'd0, negate_real}/" "$work/revised.sv" > "$work/broken.sv"
cmp -s "$work/revised.sv" "$work/broken.sv" && fail "the broken variant is the same as the revised module"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

for name in reference revised broken; do
    yosys -q -l "$work/$name.log" -p "read_slang $work/$name.sv; proc; opt_clean; write_json $work/$name.json" \
        > /dev/null || fail "yosys could not read $name.sv"
done

# -----------------------------------------------------------------------------
# Proof and self-test
# -----------------------------------------------------------------------------

echo "revised against reference"
status=0
python3 "$checker" "$work/reference.json" "$work/revised.json" --top $module > "$work/revised.txt" || status=$?
cat "$work/revised.txt"
[ "$status" -eq 0 ] || fail "the revised module is not proved equal (exit $status)"

echo "broken against reference"
status=0
python3 "$checker" "$work/reference.json" "$work/broken.json" --top $module > "$work/broken.txt" || status=$?
cat "$work/broken.txt"
[ "$status" -eq 1 ] || fail "the broken variant was not found different (exit $status)"
grep -q "DIFFERENT" "$work/broken.txt" || fail "the broken variant gave no difference"

echo "complex_multiplier: PASS (equal from the third cycle on; the broken variant differs)"
