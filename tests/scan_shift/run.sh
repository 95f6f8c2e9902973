#!/bin/sh
# Scan shift simulation through every chain

usage="usage: tests/scan_shift/run.sh NETLIST|ODB [CHAIN_FILE]"
target=${1:?$usage}
chain_file=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${SCAN_SHIFT_OUT:-build/verif/scan_shift}
here=tests/scan_shift

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the tools
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$target" ] || fail "no netlist or database $target"

# Find the chain order written by the stitch step beside the database
if [ -z "$chain_file" ]; then
  # The order after the clock tree (scan_chains_cts.txt) replaces the one of global placement
  for candidate in "$(dirname "$target")"/scan_chains_cts.txt "$(dirname "$target")"/scan_chains.txt; do
    if [ -z "$chain_file" ] && [ -f "$candidate" ]; then
      chain_file=$candidate
    fi
  done
  [ -n "$chain_file" ] || fail "no scan_chains*.txt beside $target, give the chain file"
fi
[ -f "$chain_file" ] || fail "no chain file $chain_file"

# Write the netlist of a database
name=$(basename "$target" | sed 's/\.\(odb\|v\)$//')
mkdir -p "$out/$name"
case "$target" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    echo "scan_shift: writing the netlist of $target"
    printf 'read_db %s\nwrite_verilog %s\n' "$target" "$out/$name/$name.v" > "$out/$name/write.tcl"
    openroad -no_init -exit -threads 1 "$out/$name/write.tcl" > "$out/$name/write.log" 2>&1 \
      || fail "openroad could not write the netlist, see $out/$name/write.log"
    netlist="$out/$name/$name.v"
    ;;
  *)
    netlist="$target"
    ;;
esac

# Count the flops of each chain
echo "scan_shift: chain order from $chain_file"
awk '!/^#/ && NF >= 3 { count[$1]++ }
     END { for (chain = 0; chain < 16; chain++) print (chain in count) ? count[chain] : 0 }' \
  "$chain_file" > "$out/$name/chain_lengths.txt"
grep -qx 0 "$out/$name/chain_lengths.txt" && fail "a chain of the 16 is missing from $chain_file"
listed=$(awk '{ total += $1 } END { print total }' "$out/$name/chain_lengths.txt")
flops=$(grep -c "^ *SDF[A-Za-z0-9_]* " "$netlist")
echo "scan_shift: $listed flops on the chains, $flops scan flops in the netlist"
[ "$listed" -eq "$flops" ] || fail "the chain file does not list every scan flop of the netlist"

# Build the models and the simulation
python3 tests/four_state/make_models.py "$out/models" > "$out/models.log" 2>&1 \
  || fail "cell models not written, see $out/models.log"
models="$out/models/fakeram_256x64.v $out/models/cells_R.v $out/models/cells_L.v $out/models/cells_SL.v"
echo "scan_shift: compiling $netlist"
iverilog -g2012 -o "$out/$name/sim.vvp" -s jute_rsg_scan_tb $here/jute_rsg_scan_tb.sv $models "$netlist" \
  > "$out/$name/compile.log" 2>&1 || fail "iverilog failed, see $out/$name/compile.log"

# Shift
echo "scan_shift: simulating, log in $out/$name/sim.log"
timeout 900 vvp -n "$out/$name/sim.vvp" +lengths="$out/$name/chain_lengths.txt" > "$out/$name/sim.log" 2>&1
status=$?
grep -v "finish called" "$out/$name/sim.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^SCAN-SHIFT PASS" "$out/$name/sim.log" || fail "scan_out differs from the shifted pattern"
echo "scan_shift: PASS"
