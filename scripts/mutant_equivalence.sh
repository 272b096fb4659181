#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutant_equivalence.sh
# Equivalence proofs of mutants that no test can kill
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/mutant_equivalence}
only=${2:-}
seconds=${PROOF_SECONDS:-1800}
parallel=${PROOF_JOBS:-6}
names=()
expected=()

fail() {
  echo "FAIL mutant_equivalence: $*"
  exit 1
}

command -v yosys >/dev/null || fail "yosys is not installed"
command -v yosys-abc >/dev/null || fail "yosys-abc is not installed"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# One proof
# ------------------------------------------------------------------------------

# prove NAME EXPECT TOP CLOCKING EDIT_FILE EDIT FILE...
#
# A second argument runs only the case of that name, and PROOF_JOBS proofs
# run at once.
#
# The gold design is the RTL and the gate design the same files with one
# edit. EDIT is a sed expression applied to EDIT_FILE, or "reset WIRE",
# which ties the asynchronous reset of that register inactive as the
# mutation tool does. EXPECT is "equivalent" for a mutant, and "differs" for
# a control mutant, which shows that the flow finds a difference at the
# ports.
prove() {
  local name=$1 expect=$2

  [[ -n $only && $name != "$only" ]] && return 0
  names+=("$name")
  expected+=("$expect")

  while (($(jobs -rp | wc -l) >= parallel)); do
    wait -n
  done
  run_proof "$@" &
}

run_proof() {
  local name=$1 top=$3 clocking=$4 edit_file=$5 edit=$6
  shift 6
  local dir=$out/$name
  local gate_files=()
  local reset_wire=""
  local verdict
  local file
  local start=$SECONDS

  rm -rf "$dir"
  mkdir -p "$dir"

  if [[ $edit == reset\ * ]]; then
    reset_wire=${edit#reset }
    gate_files=("$@")
  else
    for file in "$@"; do
      if [[ $file == "$edit_file" ]]; then
        sed -e "$edit" "$file" >"$dir/$(basename "$file")"
        if cmp -s "$file" "$dir/$(basename "$file")"; then
          echo "error 0 the edit changes nothing in $file" >"$dir/result"
          return
        fi
        gate_files+=("$dir/$(basename "$file")")
      else
        gate_files+=("$file")
      fi
    done
  fi

  # Both designs start from zeros. The stored SRAM words become one set of
  # inputs shared by both, and the SRAM pins in use become compared outputs.
  # The pins are exposed before the first opt_clean, because logic that
  # drives nothing but a pin would otherwise be removed uncompared.
  {
    for side in gold gate; do
      echo "read_verilog -sv tests/mutants/macro_models.sv"
      if [[ $side == gold ]]; then
        echo "read_slang --top $top --single-unit --ignore-timing --ignore-assertions $*"
      else
        echo "read_slang --top $top --single-unit --ignore-timing --ignore-assertions ${gate_files[*]}"
      fi
      echo "proc"
      echo "flatten"
      if [[ $side == gate && -n $reset_wire ]]; then
        echo "select -assert-count 1 c:\$driver\$$reset_wire r:ALOAD_POLARITY=0 %i"
        echo "cd $top"
        echo "connect -port \$driver\$$reset_wire ALOAD 1'1"
        echo "cd .."
      fi
      echo "expose -input w:*.proof_stored"
      echo "expose w:*.proof_pins"
      echo "opt_clean"
      echo "rename $top $side"
      echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten gold gate miter"
    echo "hierarchy -top miter"
    echo "setundef -init -zero"
    echo "$clocking"
    echo "opt -fast"
    echo "memory_map"
    echo "techmap"
    echo "opt -fast"
    echo "dffunmap"
    echo "setundef -zero"
    echo "aigmap"
    echo "write_aiger -zinit $dir/miter.aig"
  } >"$dir/miter.ys"

  if ! yosys -q -l "$dir/yosys.log" "$dir/miter.ys" >/dev/null 2>&1; then
    echo "error $((SECONDS - start)) yosys stopped (see $dir/yosys.log)" >"$dir/result"
    return
  fi

  # ABC's combined flow first, then signal correspondence and
  # property-directed reachability for what it leaves undecided. ABC runs in
  # the case's folder, because dprove writes its unsolved miter (sm01.aig)
  # into the working folder.
  (cd "$dir" && timeout 300 yosys-abc -c "read_aiger miter.aig; print_stats; dprove" >abc.log 2>&1)
  if grep -qi 'Networks are equivalent' "$dir/abc.log"; then
    verdict=equivalent
  elif grep -q 'was asserted in frame' "$dir/abc.log"; then
    verdict=differs
  else
    (cd "$dir" && timeout $((seconds + 60)) yosys-abc -c \
      "read_aiger miter.aig; &get; &scl; &lcorr; &scorr; &put; print_stats; pdr -T $seconds" \
      >>abc.log 2>&1)
    if grep -q '^Property proved' "$dir/abc.log"; then
      verdict=equivalent
    elif grep -q 'was asserted in frame' "$dir/abc.log"; then
      verdict=differs
    else
      verdict=undecided
    fi
  fi

  echo "$verdict $((SECONDS - start))" >"$dir/result"
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Every unit holds clock gates, so clock and reset are free inputs under
# clk2fflogic, and scan_en is held low. A reset mutant that needs clock edges
# inside the reset gets a wrapper that releases the core reset through its
# synchronizer. The other wrappers take rst_n directly and so may start
# without the sweep, which keeps their controls to a few frames.

sched_files="rtl/ihp/ec_clock_gate.sv rtl/ec_sched.sv"

# Scheduler pass end
prove scheduler_late_restore equivalent proof_schedule clk2fflogic "" "reset scheduler.late_restore" \
  $sched_files rtl/ec_reset_sync.sv tests/mutants/proof_schedule.sv

prove scheduler_late_line_control differs proof_schedule clk2fflogic "" "reset scheduler.late_line" \
  $sched_files rtl/ec_reset_sync.sv tests/mutants/proof_schedule.sv

# Scheduler write group
prove scheduler_write_first equivalent proof_pass clk2fflogic rtl/ec_sched.sv \
  "s/assign bc_wr_first = (write_group == 4'd0);/assign bc_wr_first = ({write_group[3:1], 1'b0} == 4'd0);/" \
  rtl/ihp/ec_coef_ram.sv $sched_files rtl/ec_lane.sv rtl/ec_guard.sv tests/mutants/proof_pass.sv

prove scheduler_write_first_control differs proof_pass clk2fflogic rtl/ec_sched.sv \
  "s/assign bc_wr_first = (write_group == 4'd0);/assign bc_wr_first = 1'b0;/" \
  rtl/ihp/ec_coef_ram.sv $sched_files rtl/ec_lane.sv rtl/ec_guard.sv tests/mutants/proof_pass.sv

# Statistics sequencer
prove statistics_phase equivalent proof_statistics clk2fflogic "" "reset statistics.phase" \
  rtl/ihp/ec_stat_ram.sv $sched_files rtl/ec_stats.sv tests/mutants/proof_statistics.sv

prove statistics_queue_control differs proof_statistics clk2fflogic "" "reset statistics.queue_tail" \
  rtl/ihp/ec_stat_ram.sv $sched_files rtl/ec_stats.sv tests/mutants/proof_statistics.sv

# A wrong word address of the counter drain reaches no port but the SRAM's
# own pins, so this control fails if the pins are not compared.
prove statistics_address_control differs proof_statistics clk2fflogic rtl/ec_stats.sv \
  "s/2'b10, drain_index\[6:4\]/2'b11, drain_index[6:4]/" \
  rtl/ihp/ec_stat_ram.sv $sched_files rtl/ec_stats.sv tests/mutants/proof_statistics.sv

# Reference memory read enable
prove reference_read_enable equivalent proof_reference clk2fflogic rtl/ihp/ec_ref_ram.sv \
  "s/\.A_REN       (~we)/.A_REN       (1'b1)/" \
  rtl/ihp/ec_ref_ram.sv $sched_files rtl/ec_ref.sv tests/mutants/proof_reference.sv

prove reference_read_control differs proof_reference clk2fflogic rtl/ihp/ec_ref_ram.sv \
  "s/\.A_REN       (~we)/.A_REN       (1'b0)/" \
  rtl/ihp/ec_ref_ram.sv $sched_files rtl/ec_ref.sv tests/mutants/proof_reference.sv

# Sum unit estimate store and input stage
sum_files="rtl/ihp/ec_clock_gate.sv rtl/ec_reset_sync.sv rtl/ec_sum.sv tests/mutants/proof_residual.sv"

prove sum_estimate_held equivalent proof_residual clk2fflogic "" \
  "reset sum_unit.g_line[7].g_entry[0].g_held.held" $sum_files

prove sum_input_valid equivalent proof_residual clk2fflogic "" "reset sum_unit.in_valid" $sum_files

prove sum_newest_control differs proof_residual clk2fflogic "" "reset sum_unit.newest" $sum_files

# Guard
guard_files="rtl/ihp/ec_clock_gate.sv rtl/ec_reset_sync.sv rtl/ec_guard.sv tests/mutants/proof_guard.sv"

prove guard_ckpt_write equivalent proof_guard clk2fflogic "" "reset guard.ckpt_write_q" $guard_files

prove guard_rollback_control differs proof_guard clk2fflogic "" "reset guard.rollback" $guard_files

# Bit 0 of the selected power of line 13, which the testbench misses
prove guard_power_bit differs proof_guard clk2fflogic rtl/ec_guard.sv \
  "s/cur_power  = cur_power | power\[l\];/cur_power  = (cur_power | power[l]) ^ 31'(l == 13);/" \
  $guard_files

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

wait
((${#names[@]} > 0)) || fail "no case is named $only"

failures=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  expect=${expected[$i]}
  read -r verdict used detail <"$out/$name/result" 2>/dev/null || verdict=error
  if [[ $verdict == "$expect" ]]; then
    echo "PASS $name: $verdict in ${used} s"
  elif [[ $verdict == error ]]; then
    echo "FAIL $name: ${detail:-no result}"
    failures=$((failures + 1))
  else
    echo "FAIL $name: $verdict in ${used} s, $expect required (see $out/$name/abc.log)"
    failures=$((failures + 1))
  fi
done

if ((failures > 0)); then
  fail "$failures of the ${#names[@]} proofs did not give the required verdict"
fi
echo "PASS mutant_equivalence: every proof gave the required verdict"
