# ==============================================================================
# synth_keep.tcl -- pad cells survive synthesis
# ==============================================================================

# A pad whose core-side output nothing reads yet (scan_in before stitching)
# would be swept away with its port's only cell.
setattr -set keep 1 arneb_sru/u_pad_*

# The Viterbi unit's stored metrics (high_metric, 8 x 18 bits) form a shift
# register that Yosys infers as a memory. Its widening pass (opt_mem_widen)
# would store them as two 72-bit words, so that the netlist's registers
# high_metric[1][0..71] no longer name the RTL's high_metric[1][0..17]; with
# the Booth squarer ahead of them the netlist-against-RTL comparison could not
# pair them again (112 of 9,666 registers differed in r12). Mapped here, before
# the memory passes, each word becomes its own register under the RTL's name.
memory_collect sru_viterbi*
memory_map sru_viterbi*

# Clock gates
source [file join [file dirname [info script]] synth_gate.tcl]
