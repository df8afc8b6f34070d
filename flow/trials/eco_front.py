"""Trial: the repair stage's edits before its timing repair, on the global route stage's database.

Writes a Tcl script derived from flow/eco.tcl, for OpenROAD, that reads 6_1_grt.odb instead of the routed database,
judges every net on placement estimates (there is no extracted SPEF of that stage), leaves out the hold and setup
repair, and ends after the legalization with check_placement. It counts the pins over the slew limit before the
edits and after repair_design, into TRIAL_REPORTS (default /tmp). It writes no database.

Usage, from the project root with the flow's settings exported (for example through a make target):
    python3 flow/trials/eco_front.py build/eco_front.tcl && openroad -exit build/eco_front.tcl
"""
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco_front.py OUTPUT.tcl")
reports = os.environ.get("TRIAL_REPORTS", "/tmp")
text = open("flow/eco.tcl").read()


def replace(old, new):
    global text
    if old not in text:
        sys.exit(f"eco_front: flow/eco.tcl no longer holds {old!r}")
    text = text.replace(old, new)


def cut(start, end):
    global text
    a = text.index(start)
    b = text.index(end, a)
    text = text[:a] + text[b:]


replace("read_db $::env(OUT)/6_2_routed.odb", "read_db $::env(OUT)/6_1_grt.odb")
replace("read_spef -corner slow $::env(OUT)/6_2_routed.spef\nread_spef -corner fast $::env(OUT)/6_2_routed.spef\n", "")
replace("report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_electrical_before_eco.rpt",
        f"report_check_types -max_slew -violators -digits 1 > {reports}/eco_front_before.rpt\n"
        f"puts \"trial: slew pins before [llength [regexp -all -inline VIOLATED [read [open {reports}/eco_front_before.rpt]]]]\"")
replace("$reports/6_3_", f"{reports}/eco_front_")
cut("\nrepair_timing -hold -hold_margin", "\nset changed 0")
replace("\nset changed 0",
        f"\nreport_check_types -max_slew -violators -digits 1 > {reports}/eco_front_after.rpt\n"
        f"puts \"trial: slew pins after repair_design [llength [regexp -all -inline VIOLATED [read [open {reports}/eco_front_after.rpt]]]]\"\n"
        "set changed 0")
a = text.index("global_connect\n\n# Every signal wire")
text = text[:a] + "check_placement -verbose\nputs \"trial: placement legal\"\n"
open(sys.argv[1], "w").write(text)
