# Runs flow/trials/ir_grid.tcl with the flow's settings; see the script's header.
include flow/settings.mk
include flow/finish.mk
export LAYOUT PITCH5 PITCH6 PITCH8 PITCH9
THREADS := 2
run:
	openroad -no_init -threads 2 -exit flow/trials/ir_grid.tcl > $(LOG) 2>&1
	grep -A9 'IR report' $(LOG) | grep -E 'Net|IR drop|Percentage'
