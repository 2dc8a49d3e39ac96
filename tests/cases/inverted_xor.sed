# the XOR2 that compares drop_count[0][7] with its synchronized bit becomes an XNOR2
# The checker lets the golden power up in any state, so the edit sits where reset fixes
# the result: drop_event[0] now rises after reset with no drop, and a read of address 3
# shows it. The first XOR2 of the netlist lay in a datapath cone and gave no answer.

# Registers come ahead of the logic in the netlist, so the register output is held
# first and the gate that reads it is edited further down.
/^ *DFFHQNx[0-9]*_ASAP7_75t_[A-Z]* \\u_registers\.drop_count\[0\]\[7\]\$_DFF_P_  *($/{
    N
    h
    s/.*\.QN(\([^)]*\)),$/\1/
    x
}

/^ *XOR2x[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
    N
    N
    N
    G
    /\.[AB](\([^)]*\)).*\n\1$/{
        s/XOR2/XNOR2/
        x
        s/.*//
        x
    }
    s/\n[^\n]*$//
}
