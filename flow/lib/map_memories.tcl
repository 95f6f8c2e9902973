# Jute-RSG: map the RTL's unpacked arrays to flip-flops before Yosys optimizes memories
#
# The SystemVerilog reader turns each unpacked array of registers into a memory. Yosys's
# opt_mem then drops the constant bits of each word, and memory_map names every flop by
# its place in the narrowed word, so that netlist register stage3_add_carry[0][10] held
# RTL bit [0][11]. Sign-off's rtl check pairs registers by name, and 408 registers
# differed. Mapped here, before any memory optimization, each flop keeps its RTL bit.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
