# LAYOUT VIEW
# Mode w with scan_en free, so that placement, tree and repair also see the paths
# that shift uses.
set scan_en_free 1
source [file dirname [info script]]/w.sdc

