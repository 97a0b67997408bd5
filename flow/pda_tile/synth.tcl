# Register arrays to flip-flops before synthesis proper, word by word.
#
# Synthesis would first widen an array that is written whole in one cycle into
# a single word (opt_mem_widen), and its flip-flops would then be named by the
# flattened bit, as signal_q[0][13] for signal_q[1][0]. Mapped here, without
# that step, every flip-flop keeps the RTL's name, so that the netlist can be
# compared with the RTL register by register. The logic is the same.
yosys proc
yosys opt_clean
yosys memory_dff
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
