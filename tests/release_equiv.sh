#!/bin/bash
# ==============================================================================
# release_equiv.sh   Release RTL against an earlier release, by proof
# ==============================================================================

set -u -o pipefail

dir=${RELEASE_EQUIV_DIR:-}
commit=${RELEASE_EQUIV_COMMIT:-}
root=$(cd "$(dirname "$0")/.." && pwd)
revised=${RELEASE_EQUIV_REVISED:-$root}
tests=$root/tests

fail() {
  echo "RELEASE EQUIV FAIL: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------------------

[[ -n $dir ]] || fail "RELEASE_EQUIV_DIR is not set"
[[ -n $commit ]] || fail "RELEASE_EQUIV_COMMIT is not set"
[[ -f $revised/design.json ]] || fail "no design.json in '$revised'"
for tool in git yosys python3 tar timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -d ${PDK_ROOT:-}/ihp-sg13g2/libs.ref ]] || fail "PDK_ROOT does not hold the IHP SG13G2 kit"
git -C "$root" cat-file -e "$commit^{commit}" 2> /dev/null \
  || fail "commit $commit is not in this clone's history (a clone with full history is needed)"

rm -rf "$dir"
mkdir -p "$dir/reference"

# ------------------------------------------------------------------------------
# Reference RTL from the release commit
# ------------------------------------------------------------------------------

git -C "$root" archive "$commit" rtl design.json | tar -x -C "$dir/reference" \
  || fail "the RTL of $commit could not be extracted"

source_files() {
  python3 -c '
import json, os, sys
folder = sys.argv[1]
design = json.load(open(os.path.join(folder, "design.json")))
if design["top"] != "roscoff_chip":
    sys.exit("top is " + design["top"])
print(" ".join(os.path.join(folder, name) for name in design["files"]))' "$1"
}
reference_files=$(source_files "$dir/reference") || fail "design.json of $commit not read"
revised_files=$(source_files "$revised") || fail "design.json of '$revised' not read"
for file in $reference_files $revised_files; do
  [[ -f $file ]] || fail "no RTL file '$file'"
done

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

echo "RTL of $revised against $commit, test_mode and scan_en at 0, log $dir/proof.log"
SECONDS=0
RELEASE_EQUIV_DIR=$dir REFERENCE_FILES=$reference_files REVISED_FILES=$revised_files \
  timeout 1200 yosys -q -l "$dir/proof.log" -c "$tests/release_equiv.tcl" > /dev/null 2>&1
exit_code=$?
seconds=$SECONDS

grep -q "Executing EQUIV_MAKE" "$dir/proof.log" 2> /dev/null \
  || fail "the designs were not read (exit $exit_code, see $dir/proof.log)"

# An undriven net would enter both designs as X, which the proof reads as 0.
undriven=$(grep -c "Setting undriven nets to undef" "$dir/proof.log")
if [[ $undriven -gt 0 ]]; then
  grep "Setting undriven nets to undef" "$dir/proof.log" | head -10
  fail "$undriven undriven nets in the joined design"
fi

if grep -q "^ERROR: Assertion failed: selection is not empty" "$dir/proof.log"; then
  sed -n '/^ERROR: Assertion failed/,$p' "$dir/proof.log" | grep -E "_(gold|gate)$" | head -20
  fail "registers, kit cells or macros without a partner of the same name (see $dir/proof.log)"
fi

points=$(awk '/^Found [0-9]+ \$equiv cells/ {print $2; exit}' "$dir/points.txt" 2> /dev/null)
[[ -n $points ]] || fail "no points were made (exit $exit_code, see $dir/proof.log)"
registers=$(grep -c "^Presumably equivalent cells: .* (\$dff)" "$dir/proof.log")
boxes=$(grep -cE "^Presumably equivalent cells: .* \((sg13g2_|RM_)" "$dir/proof.log")

if [[ ! -f $dir/status.txt ]]; then
  [[ $exit_code -eq 124 ]] && fail "the proof timed out after $seconds s (see $dir/proof.log)"
  fail "the proof did not finish (exit $exit_code, see $dir/proof.log)"
fi
read -r proved unproved < <(awk '/Of those cells/ {print $4, $8}' "$dir/status.txt")
[[ -n ${proved:-} && -n ${unproved:-} ]] || fail "no status line in $dir/status.txt"
if [[ $unproved -ne 0 || $exit_code -ne 0 ]]; then
  sed -nE 's/^ *Unproven \$equiv [^ ]+: \\?(.+)_gold( \[[0-9]+\])? .*$/RELEASE EQUIV UNPROVED \1\2/p' \
    "$dir/status.txt" | head -20
  fail "$unproved of $((proved + unproved)) points unproved after joining ($points points made), $seconds s"
fi

# equiv_induct assumes the points for four cycles before it proves one, so
# its share is given apart from the points proved cycle by cycle.
by_induction=$(sed -n '/Executing EQUIV_INDUCT/,$p' "$dir/proof.log" | awk '/^Proved [0-9]+ previously/ {print $2; exit}')
[[ -n $by_induction ]] || fail "no equiv_induct result in $dir/proof.log"

echo "RELEASE EQUIV PASS: $proved of $proved points proved, $by_induction of them by induction ($points before" \
     "joining, $registers registers and $boxes kit cells and macros paired by name) against $commit in $seconds s"
