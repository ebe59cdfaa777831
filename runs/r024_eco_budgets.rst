R024: ECO rounds held to the partition's budgets
================================================

R024 made the ECO revision three times on R022's repaired base (the build's
closure database, identical to R022's), at THREADS=8, each time with ECO A's
and ECO B's RTL unchanged. Each try changed how the rounds size the paths that
ECO A lengthens, and each was judged by ``make budget-check`` on ECO A's
routed result with its own extraction, against the partition budgets of
run R023.

.. image:: images/r024_eco_try3.png
   :width: 400

The layout is the ECO revision of try 3.

Cause
-----

ECO A's hold terms put three or four stages (urgency, request, clear, hold)
ahead of the arbiter's grant logic. Channel 1's grant then returns 1.8 mm
across the die to the partition on two buf_4 repeaters, behind a nand2_4. The
rounds sized every cell on a path through new cells with less than 0.4 ns of
slack, but they timed the partition with its flow view, whose lane_gnt setup
requirement is 0.7 ns too small for the 1.59 ns edge that the top drives, and
slack inside the partition hid the rest. R022's round therefore saw +0.29 ns
where the grant was past its budget.

Tries
-----

The three tries are listed in the following table. Arrival is channel 1's
grant at its first cell inside the partition, at ss_100C_1v60, flat.

==========================================  =======  =======  ======  ============  ================================
Try                                         Added    Resized  Moved   Grant arrival Budget check (func setup)
==========================================  =======  =======  ======  ============  ================================
R022 (flow view, no grant sizing)           57       19       8       about 11.93   grant over its budget
1: grant return and level repeaters sized   50       27       12      11.578 ns     grant about 0.2 ns over
2: and a view with input budgets            50       37       16      10.854 ns     7 outputs over, worst -0.390 ns
3: and output budgets in that view          50       90       42      10.428 ns     PASS, grant +0.763 ns
==========================================  =======  =======  ======  ============  ================================

Try 1 takes ECO A's channel 1 level bits behind the base repeaters that carry
them to the register block (buf_8), not at the partition pin, and gives the
grant's output NAND nand2_8 and its repeaters buf_12. The grant arrived 0.35 ns
earlier than in R022, still past its budget, and the round's own timing, with
the flow view, showed the path at +1.05 ns.

Try 2 times the partition in the rounds with a view whose input setup arcs
state the budgets (flow/scripts/budget_view.py: the period less the
uncertainty and the arrival that the partition's constraints assume). The
round after routing then sized the grant cone (place7120, _814_, _815_ and the
repeaters to buf_16), and the grant kept its budget by +0.415 ns. The same
loop's outputs did not: rx_level[4] -0.390 ns and lane_req_bank[0] -0.281 ns,
on paths through the grant into bank 7's clock gate enable, because the view
stated the partition's outputs at their real time, 0.3 ns to 1.1 ns before the
time their budget allows.

Try 3 also states each clock-to-output delay as at least what the output
delay allows (divided by the late derate that the top applies). The round then
sized the paths from the request and level pins into the banks' clock gates as
well. ECO A alone passes the budget check in all four runs; the lane loop's
pins keep their budgets with more than the base has (lane_gnt +0.763 ns against
+0.427 ns, lane_req_bank[0] +0.348 ns against +0.048 ns), and the smallest
margins are the base's own (rx_ready +0.075 ns, scan_in +0.078 ns with the
budgets tried first, rx_data hold +0.035 ns).

ECO revision
------------

With try 3, round B (ECO B, unchanged) added 19 cells, removed 2 and moved
none. The revision's own checks that read its sign-off extraction ran on it
(sign-off without --record, into build/signoff/dpm_eco):

- ``make budget-check``: PASS in all four runs; worst func setup +0.100 ns
  (u_chan1/rx_last), shift setup +0.249 ns (rst_n), func hold +0.066 ns
  (stat_error), shift hold +0.035 ns (rx_data[2]).
- Flat timing at ss_100C_1v60, func mode: the worst path through ECO A's or
  ECO B's cells has +0.915 ns (u_chan1 u_rx word count[4] to host lane 1's
  write_head[1]), the worst into a partition pin +0.515 ns (seq1_stat_valid
  to u_chan1's ring clock gate), against +0.011 ns and +0.110 ns in R022. The
  worst path of the whole design is the base's own, +0.105 ns at
  seq0_part_lba[14] (R022's base: +0.108 ns).
- ``make view-compare``: the sign-off views are optimistic by at most 44 ps
  (setup, u_chan0/lane_req_wdata[20]) and 43 ps (hold, u_chan0/tx_valid), on
  34 and 12 output pins over 20 ps.

Sign-off of this revision (``signoff run signoff/dpm_eco.toml`` without
--record) passed 29 checks, slack included (setup +0.129 ns, hold +0.147 ns,
through the new views; R022 +0.139 ns and +0.145 ns through the flow's views),
frozen, goals, drc and antenna among them. It failed three, all for one cause
of the development build: the partition's GDS had been streamed again after
the partition's sign-off, so no run of the partition judged that GDS. lvs and
levels say so, and the power figure then leaves out the two copies'
6.30 mW each (85.19 mW against R022's 97.83 mW), which the record check
fails. A build from a clean checkout has no such mismatch. The figures stand
for release 1.1's ECO rounds in method only, since release 1.1 rebuilds the
base with the new partition budgets.

What was not run
----------------

ECO A's own check (dpm_eco_a: logic, placement, bench, goals) was not run on
these tries; the ECO revision's equivalence (equiv, rtl) and frozen checks
passed. The ECO revision's scan, reset, idle power, IR and floorplan checks
were not run.
