# A switch writes the entry of the current half instead of the other one, so entry 0 can
# be taken as written while it still holds the value of the restart.
/half_frame\[!entry_half\] <= switch_frame;/s/!entry_half/entry_half/
