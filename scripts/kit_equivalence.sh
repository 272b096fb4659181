#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# kit_equivalence.sh
# IHP and sky130 netlists equal outside the kit wrappers
# ------------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
ihp_netlist=${1:-$root/build/flow/results/ihp-sg13g2/galah_ec/base/1_2_yosys.v}
sky130_netlist=${2:-$root/build/sky130/results/sky130hd/galah_ec/base/1_2_yosys.v}
work=${EQUIV_WORK:-$root/build/equiv/check}

ihp_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sky130_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR=/tmp

verdict() {
  echo "KIT EQUIVALENCE $1: $2"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for file in "$ihp_netlist" "$sky130_netlist" "$ihp_liberty" "$sky130_liberty"; do
  [ -s "$file" ] || verdict FAIL "missing $file"
done
ihp_netlist=$(realpath "$ihp_netlist")
sky130_netlist=$(realpath "$sky130_netlist")

rm -rf "$work"
mkdir -p "$work"
cd "$work" || verdict FAIL "no work folder $work"

# ------------------------------------------------------------------------------
# Registers, clocks and wrapper ports
# ------------------------------------------------------------------------------

# Each register outside the wrappers must exist in both netlists under one
# name, on the same clock net. ORFS names a register after its RTL signal and
# cell type; the few that keep a generated name, not always the same bits in
# both kits, are named here by their Q net, and the others by their signal.
python3 - "$ihp_netlist" "$sky130_netlist" > registers.txt <<'EOF'
import re
import sys

wrapper = re.compile(r'ec_(coef_ram|ref_ram|stat_ram|clock_gate)\$')
generated = re.compile(r'^_\d+_$')
cell_suffix = re.compile(r'\$_[A-Z0-9_]+_$')


duplicates = []


def read_netlist(path):
    text = open(path).read()
    registers = {}
    wrappers = {}
    gates = {}
    for module in re.finditer(r'^module (\S+)\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M):
        name = module.group(1).lstrip('\\')
        body = module.group(3)
        if wrapper.match(name):
            ports = re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);', body, re.M)
            wrappers[name] = sorted((p[2], p[0], p[1].strip()) for p in ports)
            if name.startswith('ec_clock_gate$'):
                gates[name] = re.findall(r'^\s+(\w+)\s+\S+\s*\(\s*\.', body, re.M)
            continue
        for cell in re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
            kind, instance, pins = cell.groups()
            net = dict((pin, value.strip()) for pin, value in re.findall(r'\.(\w+)\(([^()]*)\)', pins))
            if 'CLK' not in net or 'D' not in net:
                continue
            if generated.match(instance):
                key = net.get('Q', net.get('Q_N', '?')).lstrip('\\').strip()
            else:
                key = cell_suffix.sub('', instance.lstrip('\\'))
            if (name, key) in registers:
                duplicates.append(f'{path}: {name} {key}')
            registers[(name, key)] = net['CLK']
    return registers, wrappers, gates


ihp, ihp_wrappers, ihp_gates = read_netlist(sys.argv[1])
sky, sky_wrappers, sky_gates = read_netlist(sys.argv[2])
faults = 0
for duplicate in duplicates:
    print(f'register name taken twice: {duplicate}')
    faults += 1
for label, missing in (('only in IHP', set(ihp) - set(sky)), ('only in sky130', set(sky) - set(ihp))):
    for module, register in sorted(missing):
        print(f'register {label}: {module} {register}')
        faults += 1
for key in sorted(set(ihp) & set(sky)):
    if ihp[key] != sky[key]:
        print(f'clock differs: {key[0]} {key[1]} IHP {ihp[key]} sky130 {sky[key]}')
        faults += 1
for name in sorted(set(ihp_wrappers) | set(sky_wrappers)):
    if ihp_wrappers.get(name) != sky_wrappers.get(name):
        print(f'wrapper ports differ: {name}')
        faults += 1
for name, cells in sorted(sky_gates.items()):
    if cells != ['sky130_fd_sc_hd__sdlclkp_1'] or ihp_gates.get(name) != ['sg13g2_slgcp_1']:
        print(f'clock gate not one kit cell: {name} IHP {ihp_gates.get(name)} sky130 {cells}')
        faults += 1
print(f'registers {len(ihp)} IHP, {len(sky)} sky130; wrappers {len(ihp_wrappers)}; clock gates {len(sky_gates)}')
print(f'faults {faults}')
EOF
[ $? -eq 0 ] || verdict FAIL "netlist scan failed"
tail -1 registers.txt | grep -q '^faults 0$' || {
  grep -v '^faults' registers.txt | head -20
  verdict FAIL "registers, clocks or wrapper ports differ (registers.txt)"
}
tail -2 registers.txt | head -1

# ------------------------------------------------------------------------------
# Generic logic for each kit
# ------------------------------------------------------------------------------

# The wrappers become black boxes and are then cut out, so their inputs are
# compared as outputs and their outputs feed both sides as shared inputs.
prepare() {
  local side=$1 liberty=$2 netlist=$3
  cat > "$side.ys" <<EOF
read_liberty -ignore_miss_func $liberty
read_verilog $netlist
blackbox ec_coef_ram* ec_ref_ram* ec_stat_ram* ec_clock_gate*
hierarchy -check -top galah_ec
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top galah_ec
expose -evert t:ec_coef_ram* t:ec_ref_ram* t:ec_stat_ram* t:ec_clock_gate*
delete t:\$scopeinfo
opt_clean
setattr -set init 1'1 t:\$_DFF_?P1_ %co:+[Q] w:* %i
setundef -init -zero
async2sync
rename galah_ec $side
write_rtlil $side.il
EOF
  yosys -q -l "$side.log" "$side.ys" > /dev/null 2>&1
}

prepare gold "$ihp_liberty" "$ihp_netlist" &
gold_job=$!
prepare gate "$sky130_liberty" "$sky130_netlist" &
gate_job=$!
wait $gold_job || verdict FAIL "IHP netlist could not be read (gold.log)"
wait $gate_job || verdict FAIL "sky130 netlist could not be read (gate.log)"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Every register starts in its reset state, so the IHP set registers, which
# synthesis inverts, agree with the plain sky130 ones. ABC then proves the
# miter by induction with internal equivalences, which copes with the
# multipliers where SAT on each point alone did not finish.
cat > miter.ys <<'EOF'
read_rtlil gold.il
read_rtlil gate.il
miter -equiv -flatten gold gate miter
hierarchy -top miter
chtype -map $eqx $eq t:$eqx
techmap
dffunmap
opt_clean
aigmap
write_aiger -zinit miter.aig
EOF
yosys -q -l miter.log miter.ys > /dev/null 2>&1 || verdict FAIL "miter could not be built (miter.log)"

# Signal correspondence runs on MiniSat with a high conflict limit, because a
# pair that hits the limit is dropped for good and the registers behind it
# never merge. dprove reports the latch-free remainder as UNSATISFIABLE. A
# fault that only shows after the initialization sweep can keep ABC busy for
# long, so an undecided proof is cut off and counts as a failure.
abc_seconds=${EQUIV_ABC_SECONDS:-1800}
timeout "$abc_seconds" yosys-abc -c "read_aiger miter.aig; print_stats; &get; &scl; &scorr -c -C 100000; &put; print_stats; dprove" > proof.log 2>&1
abc_status=$?
[ $abc_status -eq 124 ] && verdict FAIL "miter not proved within $abc_seconds s ($work/proof.log)"
grep -m1 'i/o =' proof.log
if [ $abc_status -ne 0 ] || ! grep -qE '^(UNSATISFIABLE|Networks are equivalent)' proof.log; then
  grep -m 5 -iE 'not equivalent|undecided|failed|error' proof.log
  verdict FAIL "miter not proved ($work/proof.log)"
fi
verdict PASS "registers matched by name and miter proved equal"
