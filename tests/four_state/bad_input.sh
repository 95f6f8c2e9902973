#!/bin/sh
# Four-state check on a netlist with one reset cut

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/verif/four_state/bad
mkdir -p "$out"

# Take the given netlist, else the flattened RTL
source=${1:-}
if [ -z "$source" ]; then
  echo "bad_input: flattening the RTL through run.sh RTL"
  tests/four_state/run.sh RTL > "$out/rtl.log" 2>&1 || { cat "$out/rtl.log"; echo "bad_input: the good RTL does not pass"; exit 1; }
  source=build/verif/four_state/rtl/jute_rsg_rtl.v
fi
[ -f "$source" ] || { echo "bad_input: no netlist $source"; exit 1; }

# Cut the input of one unit reset distribution register
echo "bad_input: cutting a unit reset register in $source"
python3 - "$source" "$out/cut.v" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()


# Find the register of one unit, the shaper first
def cut(unit):
    global text
    # Flattened RTL: the register's assignment
    found = re.search(r"(\\u_reset\.rst_%s\s*<=\s*)[^;]+;" % unit, text)
    if found:
        text = text[:found.start()] + found.group(1) + "1'bz;" + text[found.end():]
        return found.group(1).replace("<=", "").strip()

    # Gate netlist: the D pin of the flop
    found = re.search(r"^\s*(?:SDF|DFF)\w*\s+(\\?\S*rst_%s\S*)\s*\((.*?)\);" % unit, text, re.S | re.M)
    if found:
        pins = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D()", found.group(2), count=1)
        if pins != found.group(2):
            text = text[:found.start(2)] + pins + text[found.end(2):]
            return found.group(1)
    return None


for unit in ("shaper", "packet", "engine", "sequence", "twiddle", "buffer"):
    name = cut(unit)
    if name:
        break
else:
    sys.exit("bad_input: no unit reset register found")
open(sys.argv[2], "w").write(text)
print("bad_input: input of %s cut" % name)
EOF

# Run the check, which must fail on an output other than scan_out
FOUR_STATE_OUT=$out tests/four_state/run.sh "$out/cut.v" > "$out/run.log" 2>&1
status=$?
grep "^four_state:\|outputs found unknown\|FOUR-STATE" "$out/run.log"
if [ $status -ne 0 ] && grep "outputs found unknown" "$out/run.log" | grep -q "s_axis\|m_axis\|stat_"; then
  echo "bad_input: PASS, the four-state check failed on the cut reset"
  exit 0
fi
echo "bad_input: FAIL, the four-state check did not catch the cut reset"
exit 1
