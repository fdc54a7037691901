#!/bin/bash
# ==============================================================================
# mutant_proofs.sh   Surviving mutants against the RTL, by proof
# ==============================================================================

set -u -o pipefail

dir=${MUTANT_PROOFS_DIR:-}
set_name=${MUTANT_PROOFS_SET:-good}
root=$(cd "$(dirname "$0")/../.." && pwd)
proofs=$root/tests/mutant_proofs

fail() {
  echo "MUTANT PROOFS FAIL: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# name, patch on the RTL (- for none), sby file, expected result. The good set
# must prove every case. Each case of the bad set is a proof of the good set
# on an observable change or without its environment, and must fail with a
# counterexample. Mutant 32 fails at the ports of reset_sync, so it needs a
# wider scope than any proof here.
good_cases=(
  "mutant1        mutant1.patch          mutant1.sby            PASS"
  "dump_spacing   -                      dump_spacing.sby       PASS"
  "mutant92       mutant92.patch         mutant92.sby           PASS"
  "mutant11       mutant11_shadow.patch  mutant11.sby           PASS"
)
bad_cases=(
  "mutant1_bad    mutant1_bad.patch      mutant1.sby            FAIL"
  "mutant1_free   mutant1.patch          mutant1_free.sby       FAIL"
  "dump_free      -                      dump_spacing_free.sby  FAIL"
  "mutant92_bad   mutant92_bad.patch     mutant92.sby           FAIL"
  "mutant11_free  mutant11_shadow.patch  mutant11_free.sby      FAIL"
  "mutant11_bad   mutant11_bad.patch     mutant11.sby           FAIL"
  "mutant32       mutant32.patch         mutant32_module.sby    FAIL"
)

case $set_name in
  good) cases=("${good_cases[@]}") ;;
  bad)  cases=("${bad_cases[@]}") ;;
  *)    fail "MUTANT_PROOFS_SET is '$set_name', not good or bad" ;;
esac

# ------------------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------------------

[[ -n $dir ]] || fail "MUTANT_PROOFS_DIR is not set"
for tool in yosys sby yosys-abc yosys-smtbmc z3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
yosys -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"

rm -rf "$dir"
mkdir -p "$dir"

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

errors=0
for entry in "${cases[@]}"; do
  read -r name patch_file sby_file expected <<< "$entry"
  work=$dir/$name
  mkdir -p "$work/gold" "$work/mutant"
  cp "$root"/rtl/*.sv "$work/gold/"
  cp "$root"/rtl/*.sv "$work/mutant/"
  cp "$proofs"/*.sv "$proofs/$sby_file" "$work/"

  # Mutant copy
  if [[ $patch_file != - ]]; then
    if ! patch -s -p1 -d "$work/mutant" < "$proofs/$patch_file" > "$work/patch.log" 2>&1; then
      echo "MUTANT PROOF $name ERROR: $patch_file does not apply (see $work/patch.log)"
      errors=$((errors + 1))
      continue
    fi
    if diff -q -r "$work/gold" "$work/mutant" > /dev/null; then
      echo "MUTANT PROOF $name ERROR: $patch_file changed nothing"
      errors=$((errors + 1))
      continue
    fi
  fi

  start=$SECONDS
  (cd "$work" && timeout 1200 sby -f "$sby_file" > sby.log 2>&1)
  seconds=$((SECONDS - start))
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$work/sby.log" | tail -1)
  [[ -n $result ]] || result=ERROR
  detail=$(grep -o 'failed assertion .* step [0-9]*' "$work/sby.log" | head -1 | sed 's/.* at //')

  if [[ $result == "$expected" ]]; then
    echo "MUTANT PROOF $name $result as expected, $seconds s${detail:+, counterexample at $detail}"
  else
    echo "MUTANT PROOF $name ERROR: $result, expected $expected, $seconds s (see $work/sby.log)"
    errors=$((errors + 1))
  fi
done

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

[[ $errors == 0 ]] || fail "$errors of ${#cases[@]} cases not as expected"
echo "MUTANT PROOFS PASS: ${#cases[@]} of ${#cases[@]} $set_name cases as expected"
