source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DATABASE)

# ABSTRACT
# Every layer in use is blocked over the whole outline, so that the top routes nothing
# across the block and meets it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
