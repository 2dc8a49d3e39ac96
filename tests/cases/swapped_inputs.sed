# A1 and B of the AO21 that loads transfer_rdata[29] trade nets
# The AO21 is the load mux of the flop, so after the swap the flop never loads and
# cfg_rdata[29] keeps its power-up value on every read. The first AO21 of the netlist
# lay in a datapath cone and gave no answer.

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

/^ *AO21x[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
    N
    G
    /\.Y(\([^)]*\)),\n\1$/{
        s/\n[^\n]*$//
        N
        N
        N
        s/\.A1(/.SWAP(/
        s/\.B(/.A1(/
        s/\.SWAP(/.B(/
        b
    }
    s/\n[^\n]*$//
}
