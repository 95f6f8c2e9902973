#!/bin/sh
# Four-state reset simulation

usage="usage: tests/four_state/run.sh RTL|NETLIST (a Verilog netlist or an OpenROAD .odb)"
target=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${FOUR_STATE_OUT:-build/verif/four_state}
here=tests/four_state

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

# Check the tools
for tool in python3 iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Build the cell and SRAM models
mkdir -p "$out"
python3 $here/make_models.py "$out/models" > "$out/models.log" 2>&1 || fail "cell models not written, see $out/models.log"
models="$out/models/fakeram_256x64.v $out/models/cells_R.v $out/models/cells_L.v $out/models/cells_SL.v"

# Icarus cannot elaborate the struct-indexed functions of word_counter.sv, so
# the RTL is flattened by Yosys first and the flattened RTL is simulated.
case "$target" in
  RTL)
    name=rtl
    command -v yosys > /dev/null || fail "yosys not found"
    mkdir -p "$out/rtl"
    cat > "$out/rtl/blackboxes.v" <<EOF
(* blackbox *) module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
EOF
    echo "four_state: flattening the RTL of design.json with Yosys"
    yosys -q -l "$out/rtl/yosys.log" -p "read_verilog -lib $out/rtl/blackboxes.v;
      read_slang --top jute_rsg $(jq -r '.files[]' design.json | tr '\n' ' ');
      proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $out/rtl/jute_rsg_rtl.v" \
      > /dev/null 2>&1 || fail "Yosys could not flatten the RTL, see $out/rtl/yosys.log"
    design="$out/rtl/jute_rsg_rtl.v"
    ;;
  *.odb)
    name=$(basename "$target" .odb)
    [ -f "$target" ] || fail "no database $target"
    command -v openroad > /dev/null || fail "openroad not found"
    echo "four_state: writing the netlist of $target"
    mkdir -p "$out/$name"
    printf 'read_db %s\nwrite_verilog %s\n' "$target" "$out/$name/$name.v" > "$out/$name/write.tcl"
    openroad -no_init -exit -threads 1 "$out/$name/write.tcl" > "$out/$name/write.log" 2>&1 \
      || fail "openroad could not write the netlist, see $out/$name/write.log"
    design="$out/$name/$name.v"
    ;;
  *)
    name=$(basename "$target" .v)
    [ -f "$target" ] || fail "no netlist $target"
    design="$target"
    ;;
esac

# Compile and run
mkdir -p "$out/$name"
echo "four_state: compiling $design"
iverilog -g2012 -o "$out/$name/sim.vvp" -s jute_rsg_x_tb $here/jute_rsg_x_tb.sv $models "$design" \
  > "$out/$name/compile.log" 2>&1 || fail "iverilog failed, see $out/$name/compile.log"
echo "four_state: simulating, log in $out/$name/sim.log"
timeout 900 vvp -n "$out/$name/sim.vvp" > "$out/$name/sim.log" 2>&1
status=$?
grep -v "^warning: ce_in\|^ERROR:\|^ *Time:\|finish called" "$out/$name/sim.log"
warnings=$(grep -c "^warning: ce_in" "$out/$name/sim.log")
[ "$warnings" -eq 0 ] || echo "four_state: $warnings SRAM accesses with an unknown address or write enable"
assertions=$(grep -c "^ERROR:" "$out/$name/sim.log")
[ $status -eq 0 ] || fail "vvp ended with status $status"
[ "$assertions" -eq 0 ] || fail "$assertions failed RTL assertions"
grep -q "^FOUR-STATE PASS" "$out/$name/sim.log" || fail "unknown control output or broken pilot on $target"
echo "four_state: PASS"
