R023: partition budgets and timing views on R022's databases
=============================================================

R023 measured R022's routed databases (identical to R021's) in two ways that
sign-off does not: whether the top keeps the partition's port budgets, and how
far the top's sign-off, which reads the partition as a Liberty view, differs
from flat timing at each partition pin. Both measurements are now own checks of
``make signoff`` (``make budget-check`` and ``make view-compare``). The base is
R022's; the ECO revision measured here is an earlier trial of it (the build
held no copy of R022's), whose grant path is the same.

Budgets
-------

``make budget-check`` times both levels flat and counts from each copy's mean
register clock arrival. It compares an input one cell inside the partition,
where the top's input edge has acted on the partition's first cell, with the
arrival that the partition's constraints give there, and an output at its
driving buffer's input. A comparison at the first cell's input missed the grant:
the top drives lane_gnt with a 1.59 ns edge, against the sharp edge of the
partition's buf_4 driving cell, and the partition's first cell (input5, a delay
buffer) then takes 0.96 ns instead of 0.51 ns.

Against the first release's budgets, R022's base used more than the partition
allows on 110 pins in func setup, 2 in shift setup and 82 in each hold check.
The worst pins are listed in the following table.

==============================  =====  =========  ==========  ==========================================
Pin                             Check  Budget     Margin      Cause
==============================  =====  =========  ==========  ==========================================
u_chan0/part_entry[5]           setup  5.0 ns     -1.716 ns   split queue head through its read mux
u_chan0/part_count[15]          setup  5.0 ns     -1.155 ns   as above
u_chan1/rx_last, rx_data        setup  5.6 ns     -0.51 ns    die pin, port buffer, top clock later
u_chan1/scan_in[0]              setup  10.5 ns    -0.40 ns    die pin and port buffer beside the copy
u_chan1/rst_n (shift)           setup  13.0 ns    -1.938 ns   reset tree from the die pin
u_chan0/ring_chan_done[6]       hold   0 ns       -0.140 ns   light top load, later capture clock
u_chan0/tx_data[8]              hold   0 ns       -0.109 ns   light top load on the output buffer
==============================  =====  =========  ==========  ==========================================

Flat timing passed on all of them because the partition had the time to spare
behind its pins. Channel 1's grant kept its budget in the base (+0.427 ns), and
missed it by 0.313 ns in the ECO trial, together with the request and level
outputs of the same loop (lane_req_valid -0.539 ns, lane_req_bank[0]
-0.459 ns, rx_level[2] -0.364 ns).

The budgets were set again from these figures with about 0.3 ns to spare
(specification, section 9.4). The partition's routed netlist already meets
them: its worst port slack becomes +0.327 ns (scan_in) at ss_100C_1v60 and
+0.085 ns (rx_data, hold) at ff_n40C_1v95, where the flow repairs hold to
0.15 ns. With them, R022's base passes the check in all four runs; its
smallest margins are rx_ready +0.076 ns and scan_in +0.078 ns (with the 5.6
and 11.2 ns budgets tried first; they then became 5.9 and 11.4 ns) and
rx_data hold +0.035 ns.

The fault test cuts the grant's budget to 5.0 ns in a copy of the
constraints. Both copies' lane_gnt then fail (u_chan1 from +0.427 to
-3.173 ns on the base), and the test passes.

Views
-----

``make view-compare`` times every partition pin through the partition's view
(the top's netlist and SPEF, as sign-off reads them) and flat, and reports the
view's slack less the flat slack, so that a positive difference is optimism.
The results are given in the following table.

==============================  ======================  =====================  =====================
Views, revision                 Setup at ss (largest)   Pins over 20 ps        Hold at ff (largest)
==============================  ======================  =====================  =====================
flow views, base                +562 ps ring_host_done  455 of 462             +78 ps stat_valid
flow views, ECO trial           +725 ps lane_gnt        456 of 462             +78 ps stat_valid
sign-off views, base            +43 ps lane_req_wdata   36 (outputs)           +43 ps tx_valid
sign-off views, ECO trial       +44 ps                  38 (outputs)           +43 ps tx_valid
==============================  ======================  =====================  =====================

The flow's views (write_timing_model) leave out the derates on the check
arcs, write each check for an ideal edge, and leave out the ring clock gate's
enable check, which ring_host_done, stat_valid and stat_error reach. On the ECO
trial's grant, the top drives a 1.59 ns edge: the view states 2.275 ns of
setup where the netlist needs 2.986 ns with that edge and the derates.

The sign-off views (``make chan-views``) measure each check in the netlist
with the derates over ten data and six clock transitions, and index the
clock-to-output arcs by clock transition, since the clock pin's edge moves
them by up to 235 ps at ss. write_timing_model's delay arcs are underated
(within 0.5 ps), as the reader derates them, and state only the longest path,
so the views add a shortest-path arc (part_ready 0.122 ns shorter). The views
agree with flat within 3 ps at every input. At the outputs they differ by up to
43 ps either way, because a view lumps the partition's internal wire into its
pin capacitance and drives the top's net from a table; this stays open and is
stated in the README and the integration notes.

What was not run
----------------

The budget check and the view comparison of R022's own ECO revision were not
run, since the build held only an earlier trial of it. The base was not
rebuilt with the new budgets here (run R025 builds the partition).
