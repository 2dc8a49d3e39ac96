# the gate that drives cfg_ack inverts once more
/^ *INVx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
    N
    /\.Y(cfg_ack)/s/INVx[0-9a-z]*_ASAP7_75t_\([A-Z]*\)/BUFx2_ASAP7_75t_\1/
}
/^ *BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
    N
    /\.Y(cfg_ack))/s/BUFx[0-9a-z]*_ASAP7_75t_\([A-Z]*\)/INVx2_ASAP7_75t_\1/
}
