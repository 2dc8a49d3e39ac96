# The reader loads the entry of the half that it leaves, not of the half that it enters.
# Its first move after a restart then takes entry 0 as the reset wrote it.
/read_frame <= half_frame\[!read_half\];/s/!read_half/read_half/
