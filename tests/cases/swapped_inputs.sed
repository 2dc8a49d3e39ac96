# A1 and B1 of the gate that loads transfer_rdata[29] trade nets
# The gate is the flop's load mux (an AO32 before the small sizes, an OAI221 since), with
# the flop's own value on one input and the new data's term on the other, so after the
# swap the flop keeps its value when it should load and loads when it should keep, and
# cfg_rdata[29] reads wrong. The first AO32 of the netlist lay in a datapath cone and gave
# no answer.

# Registers come ahead of the logic in the netlist, so the register's data net is held
# first and the gate that drives it is edited further down.
/^ *DFFHQNx[0-9]*_ASAP7_75t_[A-Z]* \\u_registers\.transfer_rdata\[29\]\$_DFFE_PP_  *($/{
    N
    N
    N
    h
    s/.*\.D(\([^)]*\))$/\1/
    x
}

/^ *[A-Z0-9]*x[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
    N
    G
    /\.Y(\([^)]*\)),\n\1$/{
        s/\n[^\n]*$//
        N
        N
        N
        N
        N
        s/\.A1(/.SWAP(/
        s/\.B1(/.A1(/
        s/\.SWAP(/.B1(/
        b
    }
    s/\n[^\n]*$//
}
