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

points=$(awk '/^Found [0-9]+ \$equiv cells/ {print $2; exit}' "$dir/points.txt" 2> /dev/null)
[[ -n $points ]] || fail "no points were made (exit $exit_code, see $dir/proof.log)"
[[ -f $dir/unpaired.txt ]] || fail "no list of cells without a partner (exit $exit_code, see $dir/proof.log)"
registers=$(grep -c "^Presumably equivalent cells: .* (\$dff)" "$dir/proof.log")
boxes=$(grep -cE "^Presumably equivalent cells: .* \((sg13g2_|RM_)" "$dir/proof.log")

if [[ ! -f $dir/status.txt ]]; then
  [[ $exit_code -eq 124 ]] && fail "the proof timed out after $seconds s (see $dir/proof.log)"
  fail "the proof did not finish (exit $exit_code, see $dir/proof.log)"
fi
read -r proved unproved < <(awk '/Of those cells/ {print $4, $8}' "$dir/status.txt")
[[ -n ${proved:-} && -n ${unproved:-} ]] || fail "no status line in $dir/status.txt"
[[ $exit_code -eq 0 && -f $dir/unproved.il ]] || fail "the proof stopped after its status (exit $exit_code, see $dir/proof.log)"

# ------------------------------------------------------------------------------
# Differences from the reference
# ------------------------------------------------------------------------------

# Registers whose function with test_mode low differs from release 1.0 on
# purpose, each with its reason, and the named net irq_events, on which the
# proof sees the change to IRQ_PENDING (a point on a named net takes the net's
# name). Every one must show as unproved or without a partner, and nothing
# else may. The other points are proved with the points
# of these registers taken as equal in both designs.
expected="
u_core.u_range_counter.u_epoch_sync.meta_q  resets to 1, so that epoch_in held high through a reset is no edge (specification 9.3, 6.1)
u_core.u_range_counter.u_epoch_sync.q       resets to 1, so that epoch_in held high through a reset is no edge (specification 9.3, 6.1)
u_core.u_range_counter.reference_last_q     resets to 1 with the synchronizer, so that a held level is no edge (specification 9.3, 6.1)
u_core.u_turnaround.dac_i                   system reset, cleared by the datapath reset on a sample-phase edge (specification 9.3, 6.4, interface 2.2)
u_core.u_turnaround.dac_q                   system reset, cleared by the datapath reset on a sample-phase edge (specification 9.3, 6.4, interface 2.2)
u_core.u_turnaround.epoch_out               system reset, cleared by the datapath reset on a sample-phase edge (specification 9.3, 6.4, interface 2.2)
u_core.u_turnaround.sample_phase_q          new, gives the sample-phase edge of that clear through a datapath reset (specification 9.3, 6.4, interface 2.2)
u_core.u_registers.irq_events               the set terms of IRQ_PENDING: events from the datapath set no bit from the edge at which dp_rst_n falls (interface 5)
"

# A point on a named wire takes the name of the wire. A point on a cell
# input takes the name of the cell, without the type that names a flip-flop.
classify='
import re, sys
folder, expected = sys.argv[1], sys.argv[2]
reasons = {}
for line in expected.strip().splitlines():
    register, reason = line.split(None, 1)
    reasons[register] = reason

def base(name):
    name = re.sub(r"_(gold|gate)$", "", name.lstrip("\\"))
    return re.sub(r"\$[a-z]+$", "", name)

cells, current = [], None
for line in open(folder + "/unproved.il"):
    words = line.split()
    if words[:1] == ["cell"]:
        current = {"type": words[1], "name": words[2], "ports": {}}
        cells.append(current)
    elif words[:1] == ["connect"] and current:
        current["ports"][words[1]] = words[2:]
    elif words[:1] == ["end"]:
        current = None
points = [cell for cell in cells if cell["type"] == "$equiv"]
readers = [cell for cell in cells if cell["type"] != "$equiv"]

found, unexpected = {}, []
for point in points:
    wire = point["ports"]["\\A"]
    register, label = base(wire[0]), " ".join([base(wire[0])] + wire[1:])
    if not wire[0].startswith("\\"):
        for reader in readers:
            ports = [port for port, bits in reader["ports"].items() if point["ports"]["\\Y"][0] in bits]
            if ports:
                register = base(reader["name"])
                label = register + " " + ports[0].lstrip("\\")
    if register in reasons:
        found.setdefault(register, []).append("unproved")
    else:
        unexpected.append(label)

unpaired = []
for line in open(folder + "/unpaired.txt"):
    name = line.strip().split("/", 1)[-1]
    if not name:
        continue
    if base(name) in reasons:
        found.setdefault(base(name), []).append("without a partner")
    else:
        unpaired.append(name)

stale = sorted(set(reasons) - set(found))
for register in sorted(found):
    kinds = found[register]
    count = kinds.count("unproved")
    shown = "%d point%s unproved" % (count, "" if count == 1 else "s") if count else "no partner"
    print("RELEASE EQUIV EXPECTED %s: %s, %s" % (register, shown, reasons[register]))
for register in stale:
    print("RELEASE EQUIV STALE %s: no difference, listed as %s" % (register, reasons[register]))
for name in unpaired[:20]:
    print("RELEASE EQUIV UNPAIRED " + name)
for label in sorted(unexpected)[:20]:
    print("RELEASE EQUIV UNEXPECTED " + label)
with open(folder + "/differences.txt", "w") as summary:
    summary.write("%d %d %d %d\n" % (len(points), len(unexpected), len(unpaired), len(stale)))
'
python3 -c "$classify" "$dir" "$expected" || fail "the unproved points could not be read from $dir/unproved.il"
read -r dumped unexpected_points unpaired stale < "$dir/differences.txt"
[[ $dumped -eq $unproved ]] || fail "$dumped unproved points written out, $unproved in the status"
listed=$(grep -c . <<< "$expected")

if [[ $unexpected_points -ne 0 || $unpaired -ne 0 || $stale -ne 0 ]]; then
  fail "$unexpected_points points unproved and $unpaired cells without a partner outside the listed registers," \
       "$stale listed registers without a difference, $unproved of $((proved + unproved)) points unproved ($points made), $seconds s"
fi

# equiv_induct assumes the points for four cycles before it proves one, so
# its share is given apart from the points proved cycle by cycle.
by_induction=$(sed -n '/Executing EQUIV_INDUCT/,$p' "$dir/proof.log" | awk '/^Proved [0-9]+ previously/ {print $2; exit}')
[[ -n $by_induction ]] || fail "no equiv_induct result in $dir/proof.log"

echo "RELEASE EQUIV PASS: $proved of $((proved + unproved)) points proved, $by_induction of them by induction, and" \
     "$unproved unproved at the $listed listed registers, which alone differ ($points before joining, $registers" \
     "registers and $boxes kit cells and macros paired by name) against $commit in $seconds s"
