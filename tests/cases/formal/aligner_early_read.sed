# The writer leaves its half at every armed slot end, whatever the entry half shows.
# Its second move then loads entry 0 of the half table before any switch has written it.
/assign end_of_half = /s/ & (write_half != entry_half)$//
