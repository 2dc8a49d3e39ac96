# A1 and B of the first AO21 trade nets
/^ *AO21x1_ASAP7_75t_R /,/);/{
    s/\.A1(/.SWAP(/
    s/\.B(/.A1(/
    s/\.SWAP(/.B(/
    /);/{
        :rest
        n
        b rest
    }
}
