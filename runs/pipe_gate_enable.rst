Split engine's pipe-gate enable, and register arrays kept unwidened in synthesis
================================================================================

Two changes went through synthesis, placement and the tree stage together, in a clone of 4cc8072 with 2 threads
(placement) and 3 threads (tree): the pipe gate's enable written without its redundant terms, and synthesis that no
longer widens small register arrays. Routing, the repair after routing and sign-off did not run on them.

The enable
----------

Every sign-off and flow report since the tree was built named the same worst path: ``result_multiple`` of a split
engine, through the result stage's ``early_issue``, ``consume`` and ``flush`` into ``initial_start`` and
``start_pass``, and on to the enable pins of the 80 or so copies of the pipe gate (-266.1 ps at sign-off in
``runs/make_signoff_full.rst``, -407.1 ps on the extracted routed trial of ``runs/routed_trial_halos_grid.rst``).
In the enable ``walking || start_pass || ... || result_valid``, ``chain`` and the launch term of ``initial_start``
need ``walking``, and ``flush`` needs ``result_scan``, which is ``result_valid`` and more, so none of them can change
the enable. ``rtl/sntl_split.sv`` now writes the enable from ``walk_ready``, ``initial_start`` without those terms,
which is a function of flops through a few levels of logic.

The new module was proved equal to the old one with Yosys (``equiv_make`` on both, flops paired by name,
``equiv_simple -seq 2`` and ``equiv_induct``): all 8,130 equivalence points proved. The same proof failed on
``pipe_enable`` with ``walk_hold`` left out of ``walk_ready``. The proof was a scratch script and is not kept. A
second rewrite, of the load gate's enable (``accept`` without ``!load_active``, ``pick_step`` without the arriving
entry), was proved the same way and placed in a separate clone, but stays out: its gain is one parallel compare,
and that placement's read-queue paths were worse.

Bench 15 of 15 (3.998 cycles a request, 1.999 a fragment), coverage, mutants and the unit benches of the split
engine and the request path passed on the change (``signoff run --only design,bench,coverage,mutants`` and
``tests/unit/run_*.sh`` in the clone).

Unwidened register arrays
-------------------------

Synthesis's memory pass widened pairs of small register arrays into one (``opt_mem_widen``), so that writer 1's
store queue flops carried writer 2's names and the rtl check paired them wrongly (``signoff/pending``, sntl:rtl).
``flow/synth.tcl`` now turns register arrays into flops before the generic script, with the memory pass's steps less
``opt_mem_widen`` and with ``memory_share -nowiden``. In the new netlist ``write_data_queue`` has four words of 512
bits (was two of 1,024), ``write_row_queue`` four of 32 (was two of 64), and ``queue_count``, ``read_count`` and
``beat_chunk`` follow their registers' indices as well; there are 28,535 flops (was 28,531: four
``u_parser.pending_writes`` flops are no longer merged). The rtl check has not yet judged a layout of this netlist.

Figures
-------

Placement, at SS with ideal clocks (``reports/4_placed_*.rpt``); the reference is the last full build
(``runs/make_signoff_full.rst``, RTL cb77732), whose placement ran at another thread count:

=============================== ================ ================
figure                          reference        both changes
=============================== ================ ================
WNS, ps                         -51.4            -75.9
TNS, ns                         -1.8             -10.0
failing endpoints               95               621
split engines, worst ps         -51.4            -67.1
descriptor store, worst ps      -7.7             -54.1 (498)
=============================== ================ ================

Tree stage, propagated clocks on placement parasitics (``reports/5_cts_slack.rpt``, and a count of failing
endpoints by unit on ``5_cts.odb``); the reference is the tree stage of ``runs/clock_tree_halos.rst``:

=============================================== ================ ================
figure                                          reference        both changes
=============================================== ================ ================
WNS before repair, ps                           -600.1           -412.1
WNS, ps                                         -346.8           -339.4
TNS, ns                                         -71.8            -174.9
pipe-gate enables: failing, worst ps            153, -346.8      12, -86.5
load-gate enables: failing, worst ps            79, -154.5       27, -95.5
store ``write_data_queue``: failing, worst ps   714, -59.4       2,040, -129.2
store read queues: failing, worst ps            31, -55.1        80, -142.5
``sq_out`` output gate: failing, worst ps       12, -238.2       14, -339.4
=============================================== ================ ================

The pipe gate left the top of the list: its worst enable went from -346.8 to -86.5 ps. The worst path is now
``sq_ready`` into the ``sq_out`` output gate, whose copy is clocked 274 ps before the mean leaf arrival that the
port budget counts from (341.5 against 615.2 ps), and TNS rose in the store, whose queues are far from the split
engines. Both of those depend on where placement puts the store and the port buffers, which moves with any change to
the netlist; the gates' early clock is the same problem as the pipe gate's and is not solved by this change.
