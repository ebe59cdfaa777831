R025: base rebuilt with the new partition budgets (trial)
=========================================================

R025 built the partition and the top from the sources of this change, with
the partition budgets as first set again (formatter 6.4/6.3 ns, part entry
7.0 ns, chain 11.2 ns, shift reset 15.2 ns, minimum output delay -0.1 ns on
registered outputs), in a copy of the working tree with its own build folder,
at THREADS=6 beside the ECO trials of R024. It ran ``make top-closure``
(partition to GDS, top to GDS, repair round), then sign-off of each level
without --record, ``make chan-views`` and ``make budget-check``. The
committed budgets differ from these where the results below called for it.

Results
-------

The partition gave SIGNOFF PASS with 27 checks: setup +0.153 ns, hold
+0.156 ns, 97,450 um2 of cells (R022: +0.221 ns, +0.169 ns, 97,510 um2). It
closed against the new budgets in one run.

The top's sign-off, through the new views, failed one check: antenna, on
u_mbist/clock_enable at u_mbist's clock gate enable (side-area ratio 824
against 400 on met1). Setup was +0.114 ns, hold +0.150 ns and removal +0.010 ns
(shift mode, apb_presetn to the acknowledge synchroniser's reset, at ff),
315,490 um2.
The repair round's log shows the cause: its antenna repair ended clean, then
the trunk's nets were routed again, and the last check found one violation,
which the round reported and left. closure_eco.tcl now repairs again after
routing the trunk, up to three times. A second repair round on this build
tried it: the check after routing the trunk found the violation, the repair
cleared it (0 nets), and the round was stopped while routing the trunk again,
when the session ended, so its final check was not reached.

The budget check failed on this top, in these pins:

==============================  ======  =========  ==========  ==============================================
Pin                             Mode    Budget     Margin      Path
==============================  ======  =========  ==========  ==============================================
u_chan1/lane_req_bank[1] (out)  func    10.9 ns    -0.430 ns   to host lane 1's write_head[1] (R022 +0.048)
u_chan1/part_valid              func    5.0 ns     -0.145 ns   from u_regs mbist_start (R022 +0.758)
u_chan0/part_entry[0]           func    7.0 ns     -0.064 ns   split queue head (R022 +0.44)
u_chan1/rst_n                   shift   15.2 ns    -0.425 ns   reset tree from the die pin
u_chan0/tx_data (64 pins)       hold    0 ns       -0.092 ns   light top load on the output buffers
u_chan0/ring_chan_done[6]       hold    -0.1 ns    -0.013 ns   later capture clock
==============================  ======  =========  ==========  ==============================================

The hold misses are met by the committed minimum delays (-0.2 ns on every
output). part_valid and rst_n now have 5.5 ns, part entry 7.4 ns and the
shift reset 16.5 ns, which the partition's routed netlist meets with 2.38 ns or
more to spare. The lane request output is the loop of section 9.4, whose
budgets cannot move: the rebuilt top took 0.48 ns more on it than R022's.
Nothing in the top's own flow holds the top to the partition's budgets, and
the top's paths moved by up to 0.9 ns between the two builds. The ECO rounds
now time the partition with the budget view (run R024); the top's flow and
repair round do not yet.

What was not run
----------------

The ECO rounds, the own checks other than the budget check, and the release
bars were not run on this build. The trial ran at THREADS=6, so its databases
are not those that THREADS=8 gives.
