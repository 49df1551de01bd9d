#!/bin/bash
# Proves mutants of the RTL equivalent to the original by k-induction (SymbiYosys, smtbmc).
# usage: tests/formal/mutant_equivalence.sh [PATCH...]   (default: the two surviving mutants)
# Each patch is applied to a copy of rtl/ under $BUILD. The last line is FORMAL PASS or FORMAL FAIL.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/formal}
solver=${SOLVER:-yices}
bmc_depth=${BMC_DEPTH:-14}
mkdir -p "$build"

if [ $# -eq 0 ]; then
  set -- "$root/tests/cases/mutant_phase_active_stuck.patch" "$root/tests/cases/mutant_read_pending_write.patch"
fi

for tool in sby yosys yosys-smtbmc python3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed"
    echo "FORMAL FAIL"
    exit 1
  fi
done

lane_sources=(
  "$root/rtl/common/pdcp_pkg.sv"
  "$root/rtl/lane/pdcp_lane_pkg.sv"
  "$root/rtl/macros/fakeregfile_64x64.sv"
  "$root/rtl/macros/fakeregfile_128x64.sv"
  "$root/rtl/macros/fakeram7_64x256.sv"
  "$root/rtl/common/pdcp_regfile.sv"
  "$root/rtl/common/pdcp_sram_sp.sv"
)
for file in "$root"/rtl/lane/*.sv; do
  [ "$(basename "$file")" = pdcp_lane_pkg.sv ] || lane_sources+=("$file")
done

macro_sources=(
  "$root/rtl/macros/fakeram7_128x64.sv"
  "$root/rtl/macros/fakeram_256x128.sv"
  "$root/rtl/macros/fakeram_256x64.sv"
  "$root/rtl/macros/fakeram7_64x256.sv"
)

failed=0

# Register arrays start at zero like every register. Macro contents are left free, and each miter
# assumes the two copies' macros equal in the first cycle.
prep_script() {
  cat <<EOF
prep -top $1
memory_map t:\$mem_v2 r:MEMID=*u_macro.mem %d
setundef -anyseq
setundef -zero -init
memory_map
opt -fast
EOF
}

# write_sby NAME MODE DEPTH TOP DEFINES FILE...
write_sby() {
  local name=$1 mode=$2 depth=$3 top=$4 defines=$5
  shift 5
  {
    printf '[options]\nmode %s\ndepth %s\n\n[engines]\nsmtbmc %s\n\n[script]\n' "$mode" "$depth" "$solver"
    printf 'read_slang %s' "$defines"
    for file in "$@"; do
      case $file in *.svh) ;; *) printf ' %s' "$(basename "$file")" ;; esac
    done
    printf ' --top %s\n' "$top"
    prep_script "$top"
    printf '\n[files]\n'
    printf '%s\n' "$@"
  } > "$work/$name.sby"
}

# run_sby NAME: prints the SBY status (PASS, FAIL, UNKNOWN, ERROR or TIMEOUT)
run_sby() {
  (cd "$work" && timeout "${TIME_LIMIT:-2400}" sby -f "$1.sby" > "$1.log" 2>&1)
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$1.log" | tail -n 1)
  echo "${status:-TIMEOUT}"
}

# report PATCH PROOF STATUS: one line per proof, plus the failed assertions
report() {
  echo "$3 $1 $2: $(grep -E 'summary: (successful proof|engine_0 .* for )' "$work/$2.log" | sed 's/.*summary: //' | paste -sd ',' - | sed 's/,/, /g')"
  grep "failed assertion" "$work/$2.log" | sed 's/.*summary: */  /'
}

# A failed proof is a difference only when a plain BMC run of the outputs alone finds one.
classify() {
  local name=$1 proof=$2
  shift 2
  write_sby "${proof}_bmc" bmc "$bmc_depth" "$@"
  if [ "$(run_sby "${proof}_bmc")" = FAIL ]; then
    echo "NOT EQUIVALENT $name: outputs differ ($(grep -m 1 'failed assertion' "$work/${proof}_bmc.log" | sed 's/.*failed assertion //'))"
    echo "  trace $work/${proof}_bmc/engine_0/trace.vcd"
  else
    echo "NOT PROVED $name: no counterexample on the outputs within $bmc_depth cycles"
  fi
}

prove_lane() {
  local name=$1 status
  sed 's/^module pdcp_lane$/module pdcp_lane_mutant/' "$work/rtl/lane/pdcp_lane.sv" > "$work/pdcp_lane_full.sv"
  if ! grep -q '^module pdcp_lane_mutant$' "$work/pdcp_lane_full.sv"; then
    echo "NOT PROVED $name: module pdcp_lane not found in the mutated copy"
    return 1
  fi

  # reachable-state facts of the original lane
  write_sby lane_facts prove 1 lane_facts "" "${lane_sources[@]}" "$here/lane_facts.sv" "$here/lane_invariants.svh"
  status=$(run_sby lane_facts)
  report "$name" lane_facts "$status"
  if [ "$status" != PASS ]; then
    echo "NOT PROVED $name: the lane facts"
    return 1
  fi

  # The crypto units are cut from the mutant and the original's outputs feed it, so register and
  # macro pairs are written for what is left.
  local cut=(u_aes u_snow3g u_eia1)
  if ! yosys -q -l "$work/netlist.log" -p "read_slang ${lane_sources[*]} --top pdcp_lane; proc; flatten; opt_clean; write_json $work/lane.json" \
      > /dev/null 2>&1 \
      || ! python3 "$here/state_pairs.py" "$work/lane.json" pdcp_lane "$work/lane_pairs.svh" "${cut[@]}" \
      || ! python3 "$here/cut_units.py" "$work/pdcp_lane_full.sv" "$root/rtl/lane" "$work/pdcp_lane_mutant.sv" \
           "$work/lane_cuts.svh" "${cut[@]}"; then
    echo "NOT PROVED $name: the lane netlist, its state pairs or the cut could not be written"
    return 1
  fi

  local files=("${lane_sources[@]}" "$work/pdcp_lane_mutant.sv" "$here/lane_miter.sv" "$here/lane_invariants.svh"
               "$work/lane_pairs.svh" "$work/lane_cuts.svh")
  write_sby lane prove 1 lane_miter "" "${files[@]}"
  status=$(run_sby lane)
  report "$name" lane "$status"
  case $status in
    PASS)
      echo "EQUIVALENT $name"
      return 0
      ;;
    FAIL) classify "$name" lane lane_miter "-D OUTPUTS_ONLY" "${files[@]}" ;;
    *)    echo "NOT PROVED $name: the miter's induction step ($status)" ;;
  esac
  return 1
}

prove_sram() {
  local name=$1 status
  sed 's/^module pdcp_sram_sp #($/module pdcp_sram_sp_mutant #(/' "$work/rtl/common/pdcp_sram_sp.sv" > "$work/pdcp_sram_sp_mutant.sv"
  if ! grep -q '^module pdcp_sram_sp_mutant #($' "$work/pdcp_sram_sp_mutant.sv"; then
    echo "NOT PROVED $name: module pdcp_sram_sp not found in the mutated copy"
    return 1
  fi
  local files=("$root/rtl/common/pdcp_sram_sp.sv" "$work/pdcp_sram_sp_mutant.sv" "${macro_sources[@]}" "$here/sram_miter.sv")

  # every macro size in the design, with and without reads during reset
  for size in 128x64 256x128 256x64 64x256; do
    for reset_idle in 0 1; do
      local proof=sram_${size}_$([ $reset_idle = 1 ] && echo reset_idle || echo landed)
      local parameters="-G DEPTH=${size%x*} -G WIDTH=${size#*x} -G RESET_IDLE=$reset_idle"
      write_sby "$proof" prove 3 sram_miter "$parameters" "${files[@]}"
      status=$(run_sby "$proof")
      report "$name" "$proof" "$status"
      if [ "$status" != PASS ]; then
        classify "$name" "$proof" sram_miter "$parameters -D OUTPUTS_ONLY" "${files[@]}"
        return 1
      fi
    done
  done

  # the pool takes its macros' read data only where the landed proofs hold
  write_sby pool prove 3 pool_read_flags "" "$root/rtl/common/pdcp_sram_sp.sv" "$root/rtl/macros/fakeram_256x64.sv" \
    "$root/rtl/top/pdcp_descriptor_pool.sv" "$here/pool_read_flags.sv"
  status=$(run_sby pool)
  report "$name" pool "$status"
  if [ "$status" != PASS ]; then
    echo "NOT PROVED $name: the pool's read flags"
    return 1
  fi
  echo "EQUIVALENT $name: read data equal wherever the pool takes it"
  return 0
}

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  if ! patch -s -p1 -d "$work" < "$patch"; then
    echo "NOT PROVED $name: the patch does not apply"
    failed=1
    continue
  fi

  changed=$(cd "$work" && diff -rq "$root/rtl" rtl | sed -n 's|^Files .* and \(rtl/.*\) differ$|\1|p')
  case $changed in
    rtl/lane/pdcp_lane.sv)       prove_lane "$name" || failed=1 ;;
    rtl/common/pdcp_sram_sp.sv)  prove_sram "$name" || failed=1 ;;
    *)
      echo "NOT PROVED $name: no miter for the change in ${changed:-nothing}"
      failed=1
      ;;
  esac
done

if [ $failed = 0 ]; then
  echo "FORMAL PASS"
  exit 0
fi
echo "FORMAL FAIL"
exit 1
