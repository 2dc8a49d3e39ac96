# the inverter that reads drop_count[0][7] becomes a buffer
# The bit goes on to the comparison with its synchronized copy (an XOR2 before the small
# sizes, an inverter into complex gates since). The checker lets the golden power up in
# any state, so the edit sits where reset fixes the result: drop_event[0] now rises after
# reset with no drop, and a read of address 3 shows it.

# Registers come ahead of the logic in the netlist, so the register output is held
# first and the gate that reads it is edited further down.
/^ *DFFHQNx[0-9]*_ASAP7_75t_[A-Z]* \\u_registers\.drop_count\[0\]\[7\]\$_DFF_P_  *($/{
    N
    h
    s/.*\.QN(\([^)]*\)),$/\1/
    x
}

/^ *INVx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
    N
    N
    G
    /\.A(\([^)]*\))\n\1$/{
        s/INVx[0-9a-z]*_ASAP7_75t_\([A-Z]*\)/BUFx2_ASAP7_75t_\1/
        x
        s/.*//
        x
    }
    s/\n[^\n]*$//
}
