# Register classes of the fanout rule (plan, Register fanout)
#
# Every register of the block is held to the limit: the sequencer's and the
# output stage's pass control, the bank and carrier selects, the buffer and
# ring pointers, the enables of the 64-bit multiplexers, and the stage,
# capture and operand registers of every unit. The stages of the
# synchronizers are the one class left out: a copy of a synchronizer stage
# would resolve the asynchronous input a second time, so the two copies could
# disagree. Names are instance names without escapes.

proc register_class {name} {
    if {[regexp {(^|\.)u_[a-z0-9_]*sync\.} $name]} {
        return "synchronizer stage"
    }
    return "datapath"
}

proc register_judged {name} {
    expr {[register_class $name] eq "datapath"}
}
