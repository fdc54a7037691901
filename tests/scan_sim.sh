#!/bin/bash
# ==============================================================================
# scan_sim.sh   Scan chain simulation on the placed netlist
# ==============================================================================

set -u -o pipefail

odb=${SCAN_ODB:-}
chains=${SCAN_CHAINS:-}
dir=${SCAN_DIR:-}
simulator=${SCAN_SIMULATOR:-verilator}
seeds=${SCAN_SEEDS:-1 2 3}
sram=${SCAN_SRAM:-mask}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
tests=$(cd "$(dirname "$0")" && pwd)

# A failure waits for the Icarus run in the background, which its own
# timeouts bound, so that no simulator outlives the script.
fail() {
  echo "scan_sim FAIL: $*"
  wait
  exit 1
}

status=0
miss() {
  echo "scan_sim FAIL: $*"
  status=1
}

# ------------------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------------------

[[ -n $dir ]] || fail "SCAN_DIR is not set"
[[ -f $odb ]] || fail "no placed database '$odb'"
[[ -f $chains ]] || fail "no chain list '$chains'"
for tool in openroad yosys timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
case $sram in
  mask)    ;;
  observe) simulator="verilator and icarus" ;;
  *)       fail "unknown SCAN_SRAM '$sram'" ;;
esac
if [[ $simulator == verilator || $sram == observe ]]; then
  command -v verilator > /dev/null || fail "verilator not found"
fi
if [[ $simulator == icarus || $sram == observe ]]; then
  command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog not found"
fi
[[ $simulator == verilator || $simulator == icarus || $sram == observe ]] || fail "unknown simulator '$simulator'"

rm -rf "$dir"
mkdir -p "$dir"
if [[ $sram == observe ]]; then
  echo "scan simulation of $odb with $chains in $dir ($simulator, SRAM inputs observed)"
else
  echo "scan simulation of $odb with $chains in $dir ($simulator)"
fi

# ------------------------------------------------------------------------------
# Netlist, probes and cell models
# ------------------------------------------------------------------------------

SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_DIR=$dir SCAN_SRAM=$sram \
  timeout 600 openroad -exit -no_splash -no_init "$tests/scan_netlist.tcl" > "$dir/netlist.log" 2>&1
exit_code=$?
grep "^SCAN " "$dir/netlist.log"
[[ $exit_code -eq 0 && -f $dir/scan_chains.svh ]] || fail "netlist not written (exit $exit_code, see $dir/netlist.log)"
tail -1 "$dir/netlist.log"
grep -q "^SCAN FAIL" "$dir/netlist.log" && miss "SRAM input pins tied or unconnected (see $dir/netlist.log)"

# Cells are modelled from Liberty, because the kit's flip-flop models never
# leave 0 in Verilator. Icarus takes the same models, so both simulators run
# one netlist description.
timeout 300 yosys -q -l "$dir/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $dir/sg13g2_cells.v" > /dev/null 2>&1 \
  || fail "Liberty models not written (see $dir/cells.log)"

# Neither simulator accepts the pad models' inout pad pin on a top-level
# port, so the copy gives each pad pin its direction.
sed -e '/^module sg13g2_IOPadOut/,/^endmodule/ s/^\(\s*\)inout pad;/\1output pad;/' \
    -e '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\(\s*\)inout pad;/\1input pad;/' \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$dir/sg13g2_io.v" || fail "pad models not found"

sources=(
  "$tests/scan_tb.sv"
  "$dir/roscoff_chip.v"
  "$dir/sg13g2_cells.v"
  "$tests/scan_clock_gate.v"
  "$dir/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Verilator is two-state, so each run starts from other random values in
# every flip-flop, latch and variable, and the captured data must not depend
# on them. Icarus runs once in four states and counts X and Z directly.
defines=(-DFUNCTIONAL)
verilator_jobs=4
verilator_optimization="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
if [[ $sram == observe ]]; then
  defines+=(-DSCAN_OBSERVE)
  verilator_jobs=3
  verilator_optimization="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
fi

# Icarus takes one thread beside the Verilator build in observe mode.
icarus_run() {
  timeout 300 iverilog -g2012 "${defines[@]}" -s scan_tb -I"$dir" -o "$dir/scan_tb.vvp" \
    "${sources[@]}" > "$dir/build_icarus.log" 2>&1 \
    || { echo "SCAN FAIL: Icarus compile failed (see $dir/build_icarus.log)" > "$dir/icarus.log"; return; }
  timeout 1800 vvp -n "$dir/scan_tb.vvp" > "$dir/icarus.log" 2>&1
}

logs=()
if [[ $simulator == icarus || $sram == observe ]]; then
  icarus_run &
  icarus_job=$!
fi

if [[ $simulator != icarus ]]; then
  timeout 1200 verilator --binary --timing -j $verilator_jobs --build-jobs $verilator_jobs -Wno-fatal -Wno-lint -Wno-style \
    "${defines[@]}" --top-module scan_tb -I"$dir" --x-initial unique --x-assign unique \
    --Mdir "$dir/obj" -MAKEFLAGS "$verilator_optimization" \
    "${sources[@]}" > "$dir/build.log" 2>&1 \
    || fail "Verilator build failed (see $dir/build.log)"
  for seed in $seeds; do
    timeout 300 "$dir/obj/Vscan_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$dir/seed_$seed.log" 2>&1
    logs+=("$dir/seed_$seed.log")
  done
fi

# Pin check in slices, one process each, from the first seed's start state
pin_logs=()
if [[ $sram == observe ]]; then
  listed=$(sed -n 's/^SCAN SRAM input pins listed \([0-9]*\) .*/\1/p' "$dir/netlist.log")
  requests_listed=$(sed -n 's/^SCAN SRAM enable requests listed \([0-9]*\) .*/\1/p' "$dir/netlist.log")
  pins=$(sed -n 's/^localparam int SRAM_PINS = \([0-9]*\);$/\1/p' "$dir/scan_chains.svh")
  requests=$(sed -n 's/^localparam int SRAM_REQUESTS = \([0-9]*\);$/\1/p' "$dir/scan_chains.svh")
  [[ -n $listed && $pins -gt 0 ]] || fail "no SRAM pin count in $dir/netlist.log and $dir/scan_chains.svh"
  [[ -n $requests_listed && $requests -gt 0 ]] || fail "no enable request count in $dir/netlist.log and $dir/scan_chains.svh"
  items=$((pins + requests))
  slices=$((items < 3 ? items : 3))
  pin_jobs=()
  for ((slice = 0; slice < slices; slice++)); do
    first=$((slice * items / slices))
    last=$(((slice + 1) * items / slices - 1))
    timeout 1800 "$dir/obj/Vscan_tb" +verilator+seed+${seeds%% *} +verilator+rand+reset+2 \
      +first_pin=$first +last_pin=$last > "$dir/pins_$slice.log" 2>&1 &
    pin_jobs+=($!)
    pin_logs+=("$dir/pins_$slice.log")
  done
  wait "${pin_jobs[@]}"
fi

if [[ -n ${icarus_job:-} ]]; then
  wait $icarus_job
  logs+=("$dir/icarus.log")
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

grep -h "^SCAN " "${logs[0]}"
for log in "${logs[@]}"; do
  [[ $(grep "^SCAN " "$log" | tail -1) == "SCAN PASS" ]] || miss "$(basename "$log" .log) did not pass (see $log)"
done
if [[ ${#logs[@]} -gt 1 ]]; then
  equal=1
  for log in "${logs[@]:1}"; do
    if ! cmp -s <(grep "^SCAN chain" "${logs[0]}") <(grep "^SCAN chain" "$log"); then
      if [[ $log == */icarus.log ]]; then
        miss "captured data of icarus differs from $(basename "${logs[0]}" .log)"
      else
        miss "captured data of $(basename "$log" .log) differs from $(basename "${logs[0]}" .log), so it depends on the start state"
      fi
      equal=0
    fi
  done
  if [[ $equal -eq 1 && $sram == observe ]]; then
    echo "captured data equal from ${#logs[@]} starts (seeds $seeds and four-state Icarus)"
  elif [[ $equal -eq 1 ]]; then
    echo "captured data equal from ${#logs[@]} random starts (seeds $seeds)"
  fi
fi

if [[ $sram == observe ]]; then
  for log in "${logs[@]}"; do
    grep -q "^SCAN masked flip-flops 0$" "$log" || miss "$(basename "$log" .log) masked flip-flops or did not count them"
  done
  observed=0
  covered=0
  requests_observed=0
  requests_covered=0
  for log in "${pin_logs[@]}"; do
    grep -h "^SCAN SRAM pin .* not observed$" "$log"
    grep -h "^SCAN SRAM request .* not observed$" "$log"
    grep -h "^SCAN ERROR" "$log"
    summary=$(sed -n 's/^SCAN SRAM pins [0-9]* to [0-9]* observed \([0-9]*\) of \([0-9]*\)$/\1 \2/p' "$log")
    request_summary=$(sed -n 's/^SCAN SRAM requests observed \([0-9]*\) of \([0-9]*\)$/\1 \2/p' "$log")
    if [[ -z $summary || -z $request_summary ]]; then
      miss "$(basename "$log" .log) ended without its pin and request counts (see $log)"
    else
      observed=$((observed + ${summary% *}))
      covered=$((covered + ${summary#* }))
      requests_observed=$((requests_observed + ${request_summary% *}))
      requests_covered=$((requests_covered + ${request_summary#* }))
    fi
    grep -q "^SCAN ERROR" "$log" && miss "$(basename "$log" .log) reports errors (see $log)"
  done
  echo "SCAN SRAM pins observed $observed of $listed"
  echo "SCAN SRAM requests observed $requests_observed of $requests_listed"
  [[ $covered -eq $pins ]] || miss "pin slices covered $covered of $pins pins"
  [[ $requests_covered -eq $requests ]] || miss "pin slices covered $requests_covered of $requests enable requests"
  [[ $observed -eq $listed ]] || miss "$((listed - observed)) SRAM pins not observed"
  [[ $requests_observed -eq $requests_listed ]] || miss "$((requests_listed - requests_observed)) enable requests not observed"
fi

[[ $status -eq 0 ]] || exit 1
echo "scan_sim PASS"
