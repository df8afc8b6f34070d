# Grid trial: the supply grid of flow/pdn.tcl rebuilt on a later database, to judge a grid change at global and
# detailed route without placing again (placement and the tree do not read the straps).
# Usage, from the project root with the flow's settings exported (for example through a make target):
#   LAYOUT=build/sntl/5_cts_oldgrid.odb OUTPUT=build/sntl/5_cts.odb openroad -exit flow/trials/grid_swap.tcl
set_thread_count $::env(THREADS)
read_db $::env(LAYOUT)
pdngen -ripup

set channel [open flow/pdn.tcl]
set body {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(read_db|write_db|set_thread_count)} $line]} { continue }
    append body $line "\n"
}
close $channel
eval $body

write_db $::env(OUTPUT)
