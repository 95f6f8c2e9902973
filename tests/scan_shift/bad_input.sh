#!/bin/sh
# Scan shift check on netlists with a broken chain

usage="usage: tests/scan_shift/bad_input.sh NETLIST|ODB [CHAIN_FILE]"
target=${1:?$usage}
chain_file=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/verif/scan_shift/bad
mkdir -p "$out"

if [ -z "$chain_file" ]; then
  # The order after the clock tree (scan_chains_cts.txt) replaces the one of global placement
  for candidate in "$(dirname "$target")"/scan_chains_cts.txt "$(dirname "$target")"/scan_chains.txt; do
    if [ -z "$chain_file" ] && [ -f "$candidate" ]; then
      chain_file=$candidate
    fi
  done
fi
[ -f "$chain_file" ] || { echo "bad_input: no chain file for $target"; exit 1; }

# Write the netlist of a database
netlist=$target
case "$target" in
  *.odb)
    echo "bad_input: writing the netlist of $target"
    printf 'read_db %s\nwrite_verilog %s\n' "$target" "$out/source.v" > "$out/write.tcl"
    openroad -no_init -exit -threads 1 "$out/write.tcl" > "$out/write.log" 2>&1 || { echo "bad_input: openroad failed"; exit 1; }
    netlist=$out/source.v
    ;;
esac

# Make one copy with a link cut and one with two links swapped
python3 - "$netlist" "$chain_file" "$out" <<'EOF' || exit 1
import re
import sys

netlist, chain_file, out = sys.argv[1:4]
text = open(netlist).read()
chains = {}
for line in open(chain_file):
    fields = line.split()
    if len(fields) >= 3 and not line.startswith("#"):
        chains.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))


# Find the SI connection of a flop
def scan_input(source, name):
    found = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", source, re.S)
    if not found:
        sys.exit("bad_input: flop %s not found in the netlist" % name)
    pin = re.search(r"\.SI\(\s*([^()]*?)\s*\)", found.group(1))
    if not pin:
        sys.exit("bad_input: flop %s has no SI connection" % name)
    return found.start(1) + pin.start(1), found.start(1) + pin.end(1), pin.group(1)


# Cut the link into the middle flop of chain 5
name = chains[5][len(chains[5]) // 2]
start, end, net = scan_input(text, name)
open(out + "/cut.v", "w").write(text[:start] + text[end:])
print("bad_input: cut.v has the SI pin of %s (chain 5) open, was %s" % (name, net))

# Swap the links into flop 100 of chains 2 and 9
first = chains[2][100]
second = chains[9][100]
start1, end1, net1 = scan_input(text, first)
start2, end2, net2 = scan_input(text, second)
if start1 > start2:
    start1, end1, net1, start2, end2, net2 = start2, end2, net2, start1, end1, net1
swapped = text[:start1] + net2 + text[end1:start2] + net1 + text[end2:]
open(out + "/swap.v", "w").write(swapped)
print("bad_input: swap.v has the SI nets of %s (chain 2) and %s (chain 9) exchanged" % (first, second))
EOF

# Run the check on both copies, which must fail on the chains concerned
result=0
for copy in cut swap; do
  SCAN_SHIFT_OUT=$out tests/scan_shift/run.sh "$out/$copy.v" "$chain_file" > "$out/$copy.log" 2>&1
  status=$?
  grep "FAIL" "$out/$copy.log"
  case $copy in
    cut) chains="5" ;;
    swap) chains="2 9" ;;
  esac
  caught=1
  for chain in $chains; do
    grep -q "^chain $chain (.*FAIL" "$out/$copy.log" || caught=0
  done
  if [ $status -ne 0 ] && [ $caught -eq 1 ]; then
    echo "bad_input: $copy: the scan shift check failed on chain $chains, as it must"
  else
    echo "bad_input: $copy: the scan shift check did not catch the broken chain"
    result=1
  fi
done
[ $result -eq 0 ] && echo "bad_input: PASS" || echo "bad_input: FAIL"
exit $result
