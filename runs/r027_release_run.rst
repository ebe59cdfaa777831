R027: release 1.1, make release as one command
==============================================

R027 is the release run of release 1.1. ``make release`` ran as one command,
from the sources to the release bars of every level and the hand-off, in a
clean clone of commit d5b0b3d at /work/r027 (beside the locked limits), at
THREADS=8 with an empty HOME. It started at 03:34:40 and ended at 08:28:39
(4 h 54 min), with exit status 0. Every level gives SIGNOFF PASS with --record and
under the release bars, every own check passes on both revisions, the
partition budget check among them, and both hand-off folders pass their
check: release 1.1 is commit d5b0b3d.

.. image:: images/r027_eco_final.png
   :width: 400

The layout is R027's ECO revision.

What changed from release 1.0
-----------------------------

Release 1.0 is commit f4fe75f (run R022). Release 1.1 keeps every target,
every locked limit and the RTL of both revisions (the RTL is frozen at
commit bc34d70; ECO A's and ECO B's RTL and bench patches are release
1.0's, and only ECO A's script, eco/eco_a.tcl, changed). It changes the
following, each found and fixed in runs R023 to R026:

- The partition's port budgets (specification, section 9.4) were derived
  again from the time that routed tops take. R022's top used up to 1.94 ns
  more than the first budgets allowed at the formatter ports, part entry,
  scan_in, the shift-mode reset and the hold of registered outputs, unseen
  because the partition had time to spare (R023).
- ``make budget-check``, an own check of both revisions, times both levels
  flat and holds every pin of both partition copies to those budgets in func
  and shift mode, setup at ss_100C_1v60 and hold at ff_n40C_1v95, counted from
  each copy's mean register clock arrival (R023; its fault test fails on a
  budget made too tight).
- The top's flow, its repair round and the ECO rounds time the partition's
  setup through a budget view (flow/scripts/budget_view.py), whose input
  setup arcs and clock-to-output delays state the budgets, so that their
  repair keeps them (R024 for the ECO rounds, R026 for the top). Timed
  through the flow's own view, R025's top missed channel 1's lane_req_bank[1]
  budget by 0.430 ns and R022's ECO revision channel 1's grant by 0.57 ns,
  while their own timing passed.
- The top's and the ECO revision's sign-off and the hand-off read new views
  of the partition (``make chan-views``), whose checks are tables measured in
  the partition's netlist with its sign-off extraction and derates, the
  clock gate enables included. The flow's write_timing_model views had been
  up to 0.56 ns optimistic at a partition pin (R023). ``make view-compare``
  measures every pin through the views against flat timing.
- ECO A sizes channel 1's grant return and level repeaters and is timed
  against the budget view, so the grant keeps its budget (R024).
- The repair and ECO rounds set the platform's dont-use list (R026).
- ``make release`` ends with ``make handoff`` on its own build.

Databases
---------

Each result is compared with R026's development build, from the same
sources with the partition at THREADS=6, by the MD5 of its DEF, as given in
the following table.

=======================  ================================  ============
Result                   MD5 in R027                       Against R026
=======================  ================================  ============
partition DEF            51bb13b9c3ad4d00e191f249f5e9c837  same
top flow's DEF           2fbc703bc8b2397e1ff98bb44b0be626  same
repaired top DEF (base)  56a2d05fa7e682159a1cf39a5f31fa50  same
ECO A DEF                124c1266df69b526f43ac8c27a077ea4  same
ECO revision DEF         82b0b34acc76b05a9985f90f461bcd1f  same
=======================  ================================  ============

The partition gives the same DEF at 6 and at 8 threads, as R022 found at 8
and 14. Every database is identical to R026's, so R026's
measurements of them (runs/r026_budget_view_base.rst) stand for R027 as
well; the figures below are R027's own, from its recorded runs and own
checks.

Time line
---------

The steps' end times are given in the following table (wall clock, 15 cores).

=================================  ========
Step                               Ended
=================================  ========
Partition to GDS                   04:01:42
Partition views and budget view    04:02:18
Top synthesis                      04:03:08
Top global placement               04:21:50
Top clock tree                     04:29:03
Top global route                   04:38:22
Top detailed route                 05:47:05
Top to GDS                         05:51:23
Repair round                       06:11:04
Repair round GDS                   06:15:08
Partition sign-off                 04:12:08
Partition release bars             04:21:34
Top sign-off                       06:53:47
ECO A round                        06:45:21
ECO A GDS                          06:49:00
ECO B round                        07:07:30
Own checks of the base             07:10:03
ECO B GDS                          07:11:28
ECO A check                        07:13:29
Top release bars                   07:31:51
ECO revision db checks             07:44:44
ECO revision sign-off              08:12:26
ECO revision release bars          08:12:26
ECO revision view checks           08:18:29
ECO revision arb-check             08:19:21
Hand-off, both folders checked     08:28:38
make release ended                 08:28:39
=================================  ========

The partition took 27 min and the top 1 h 48 min to GDS; detailed routing
of the top, with its antenna repair and second routing, took 1 h 9 min.
The hand-off took 9 minutes after the ECO revision's arb-check. R022 took
5 h 21 min without a hand-off.

Sign-off
--------

The recorded runs give::

    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL dpm_eco_a (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults
    SIGNOFF PASS dpm_eco: 31 passed; not applicable: rebuilt, faults, record

and the release bars, each in build/signoff/release_NAME::

    SIGNOFF PASS dpm_chan: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS dpm: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpm_eco: 32 passed; not applicable: rebuilt, faults

The lock check ran in the clone, which stands beside the locked limits, and
passed at every level. The recorded runs rewrote runs/signoff.csv with
R027's figures (partition setup +0.254 ns and hold +0.061 ns, top +0.130 and
+0.150 ns, ECO revision +0.108 and +0.138 ns, among others); the file in this
commit is the clone's after the run. dpm_eco_a is the check of ECO A alone
(logic, placement, bench and goals), partial by design.

Targets
-------

The figures of every target on both revisions are given in the following
table; each comes from R027's sign-off or own check named in the last column.

======================================  =========================  ===========================  ===========================  ==============================
Target                                  Limit                      Base                         ECO revision                 Source
======================================  =========================  ===========================  ===========================  ==============================
Sustained host rate, dual read          at least 0.95 beat/cycle   0.9989                       0.9989                       bench, test=workload
Mid-sector formatter stalls             none                       0                            0                            bench, test=workload
Size at synthesis                       about 36,000 cells         22,861 top, 8,518 a copy,    22,950 top, 8,518 a copy     sign-off size
                                                                   39,897 in all
Die                                     at most 6,240,000 um2      6,236,570 um2                6,236,570 um2                sign-off figures
Starting utilization                    44%                        44.04%                       44.04%                       utilization
Flops behind clock gates                at least 90%               99.7% (7,533 of 7,552)       99.7% (7,543 of 7,564)       gated-flat
Setup, ss_100C_1v60, sign-off           met                        partition +0.254 ns, top     +0.108 ns                    sign-off slack
                                                                   +0.130 ns
Setup, flat                             met                        +0.135 ns                    +0.113 ns                    flat-timing
Hold, ff_n40C_1v95, sign-off            met                        partition +0.061 ns, top     +0.138 ns                    sign-off slack
                                                                   +0.150 ns
Hold, flat                              met                        +0.150 ns                    +0.138 ns                    flat-timing
Clock insertion, flat, ss               at most 3.5 ns             clk 3.043, apb_pclk 1.854    clk 3.041, apb_pclk 1.885    flat-clock
Routing congestion                      no overflow, channels      0 at 14.93% of the tracks,   --                           global route, channel-check
                                        at most 60%                channels at most 25.8%
Idle over full-load power               at most 15%                1.83%                        1.85%                        idle-power
Static IR drop, both levels added       2.5% a rail                VDD 0.224%, VSS 0.234%       VDD 0.224%, VSS 0.234%       ir-total
DRC, LVS, antennas                      clean                      clean, both levels           clean                        sign-off
Scan shift                              every chain                16/16 flat, 2/2 partition,   16/16 flat, 2/2 partition,   scan-sim
                                                                   16/16 top                    16/16 top
Control outputs after reset             none unknown               20 of 20 known               20 of 20 known               reset-sim
Macros, partitions, pins                as placed                  held                         held                         macros-final
Partition budgets                       every pin kept             all 4 runs pass              all 4 runs pass              budget-check
Power, test=workload at tt              --                         partition 6.36 mW, top       98.14 mW                     sign-off power
                                                                   98.05 mW
Cell area                               --                         partition 98,152 um2, top    315,981 um2                  sign-off figures
                                                                   314,517 um2
======================================  =========================  ===========================  ===========================  ==============================

The top's IR drop is 0.214% on VDD and 0.224% on VSS, the partition's 0.010%
on each. The top's global route is R027's base flow (the ECO rounds route
incrementally and report no overflow figure). The channels' track share was
at most 25.8% (channel c2', 84 nets), against the limit of 60%, by ``make
channel-check`` on R027's build after the release run ended its flow (it is
not part of ``make release``).

Budget check
------------

``make budget-check`` on the base and the ECO revision (own checks
budget-check and eco-budget-check) gives::

    base (make budget-check)
    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.213 ns at u_chan1/stat_valid
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 1.299 ns at u_chan1/rst_n
    BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.044 ns at u_chan0/stat_error
    BUDGET CHECK PASS: shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.044 ns at u_chan0/stat_error
    PASS    1.165  u_chan1/lane_gnt             in    8.600     9.160     7.995 fall input5/X  u_host/g_lane[1].u_lane/lane_req_valid$_DFFE_PN0P_/Q -> u_chan1/u_ring/in_flight[4]$_DFFE_PN0P_/D
    PASS    0.745  u_chan1/lane_req_bank[1]     out  10.900     1.687     2.432 rise place504/A  u_chan1/u_ring/lane_req_bank[1]$_DFFE_PP_/Q -> g_bank[6].u_bank/u_clock_gate/u_cell/GATE

    ECO revision (the same check on its sign-off's netlist and extraction)
    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.213 ns at u_chan1/stat_valid
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 1.270 ns at u_chan1/rst_n
    BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.044 ns at u_chan0/stat_error
    BUDGET CHECK PASS: shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.044 ns at u_chan0/stat_error
    PASS    0.231  u_chan1/lane_gnt             in    8.600     9.160     8.929 fall input5/X  u_host/g_lane[1].u_lane/lane_req_bank[1]$_DFFE_PP_/Q -> u_chan1/u_ring/in_flight[4]$_DFFE_PN0P_/D
    PASS    0.419  u_chan1/lane_req_bank[1]     out  10.900     1.687     2.106 rise place504/A  u_chan1/u_ring/lane_req_bank[1]$_DFFE_PP_/Q -> u_host/g_lane[1].u_lane/write_head[1]$_DFFE_PN0P_/D

The columns of a pin line are the margin, the pin, its direction, the delay
that the partition's constraints give the port, the time that they allow at
the cell pin named (the first cell past an input, the input of an output's
driver), the time that flat timing gives there, both counted from the copy's
mean register clock arrival, the edge, that cell pin, and the flat path.

Every pin of both copies keeps its budget in all eight runs. The two pins
without a flat path are the scan enables, constant in both modes. Channel 1's grant, which R022's ECO
revision brought 0.57 ns past its 8.6 ns budget, keeps +0.231 ns in the ECO
revision: its fall reaches the partition's first cell (input5) 8.929 ns
after channel 1's mean register clock arrival, where the partition's
constraints allow 9.160 ns there (8.6 ns at the pin and that cell's delay);
the base gives it +1.165 ns. Each check's fault test cut
the grant's budget to 5.0 ns in a copy of the constraints and saw both
copies fail (channel 1 at -2.435 ns on the base, -3.369 ns on the ECO
revision).

Pins over budget and their fixes
--------------------------------

The pins that a routed top ran over the partition's budgets, and how each
was fixed, are listed in the following table (budget margins from the
budget check; a negative margin is time used beyond the budget).

==============================  =====  =======  ==========  ==========  ==========================================
Pin                             Check  Budget   Worst over  R027        Fix
==============================  =====  =======  ==========  ==========  ==========================================
u_chan0/part_entry, part_count  setup  5.0 ns   -1.716 ns   +1.746 ns   budget 7.4 ns from the routed tops (9.4);
                                                                        partition rebuilt to it (R025)
u_chan1/rx_data, rx_last        setup  5.6 ns   -0.51 ns    +0.376 ns   budget 6.4 ns, port buffer counted (9.4)
u_chan1/scan_in[0]              setup  10.5 ns  -0.40 ns    +0.300 ns   budget 11.4 ns (func mode)
u_chan1/rst_n (shift)           setup  13.0 ns  -1.938 ns   +1.299 ns   budget 16.5 ns, reset tree counted
u_chan0/ring_chan_done[6],      hold   0 ns     -0.140 ns   +0.063 ns   minimum output delay -0.2 ns on every
tx_data[8] and other outputs                                            output (9.4)
u_chan1/lane_gnt (ECO revision  setup  8.6 ns   -0.57 ns    +0.231 ns   ECO A timed against the budget view and
of R022)                                                                its grant return and level repeaters sized
                                                                        (R024); partition budget unchanged
u_chan1/lane_req_bank[1]        setup  10.9 ns  -0.430 ns   +0.745 ns   top's flow and repair round timed through
(R025's rebuilt top)                                                    the budget view (R026)
==============================  =====  =======  ==========  ==========  ==========================================

The first five rows are R022's base against the first release's budgets
(R023); the R027 column gives the smallest margin of the same group of pins
on R027's base in the same check (part entry and count +1.746 ns at
part_count[14], scan_in +0.300 ns at scan_in[1], hold +0.063 ns at
ring_chan_done[5]; every formatter output keeps +0.112 ns or more). The partition is a fixed macro in
the ECO revision, so the grant's budget was kept by changing ECO A's sizing
and timing, not the budget.

View against flat timing
------------------------

``make view-compare`` times every partition pin of both copies through the
partition's sign-off views, as the top's sign-off reads them, and flat, and
gives the worst differences (a positive figure is optimism of the views)::

    base (make view-compare)
    func_slow   setup 460 pins and 2 feedthroughs timed on both sides, largest optimism +51 ps at u_chan1/lane_req_wdata[7] (launch), 5 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained
    func_fast   hold  460 pins and 2 feedthroughs timed on both sides, largest optimism +35 ps at u_chan0/tx_data[31] (launch), 19 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained
    shift_slow  setup 460 pins and 2 feedthroughs timed on both sides, largest optimism +51 ps at u_chan1/lane_req_wdata[7] (launch), 5 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained
    shift_fast  hold  460 pins and 2 feedthroughs timed on both sides, largest optimism +35 ps at u_chan0/tx_data[31] (launch), 19 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained

    ECO revision
    func_slow   setup 460 pins and 2 feedthroughs timed on both sides, largest optimism +51 ps at u_chan1/lane_req_wdata[7] (launch), 5 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained
    func_fast   hold  460 pins and 2 feedthroughs timed on both sides, largest optimism +35 ps at u_chan0/tx_data[31] (launch), 20 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained
    shift_slow  setup 460 pins and 2 feedthroughs timed on both sides, largest optimism +51 ps at u_chan1/lane_req_wdata[7] (launch), 5 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained
    shift_fast  hold  460 pins and 2 feedthroughs timed on both sides, largest optimism +35 ps at u_chan0/tx_data[31] (launch), 20 optimistic by more than 20 ps, 0 one-sided, 2 untimed, 0 unexplained

The views are those of ``make chan-views`` (flow/scripts/signoff_views.tcl
and view_liberty.py), which the top's and the ECO revision's sign-off read.
Every pin that reads more than 20 ps optimistic is a partition output: 5 in
setup, each with 7.4 ns or more of setup slack, and 19 in hold on the base
(20 on the ECO revision). The inputs agree within 11 ps (u_chan0/hold, in
hold; 8 ps in setup), and channel 1's grant within 2 ps. The outputs differ because a view lumps the partition's internal
wire into its pin capacitance and drives the top's net from a table. This
stays open, listed with its cause in the README and the integration notes,
which ask for 60 ps of margin at the partition outputs where the chip reads
the views. In release 1.0 the top's sign-off read write_timing_model's views
and gave channel 1's grant +0.293 ns where flat timing gave +0.011 ns.

ECO margins
-----------

``make eco-margins`` on R027's ECO revision (flat setup at ss_100C_1v60,
sign-off's extraction) gives::

    eco_margins: 57 logic cells and 12 registers of the ECO
    through the ECO's logic            +0.751 ns  u_host/g_lane[1].u_lane/lane_req_bank[1]$_DFFE_PP_/Q to u_chan1/u_ring/in_flight[4]$_DFFE_PN0P_/D
    from the ECO's registers           +2.073 ns  u_arb/priority_count[2]$_DFFE_PN0P_/Q to u_host/g_lane[1].u_lane/write_head[1]$_DFFE_PN0P_/D
    to the ECO's registers             +1.151 ns  u_apb/bridge_addr[2]$_DFFE_PP_/Q to u_regs/overrun[0]$_DFF_PN0_/D
    into u_chan0's input pins          +0.463 ns  seq0_stat_valid to u_chan0/u_ring_icg/u_cell/GATE
    into u_chan1's input pins          +0.438 ns  seq1_stat_valid to u_chan1/u_ring_icg/u_cell/GATE
    whole design                       +0.113 ns  host_wr_valid to u_host/g_lane[0].u_lane/u_clock_gate/u_cell/GATE

No path through the ECOs' cells and no path into a partition pin has less
margin than the base's worst flat path, +0.135 ns (host_wr_valid to host
lane 0's clock gate enable). The ECO revision's worst flat path is that same
base path, at +0.113 ns. Its cells are the base's, and the routes of its two
slowed repeater nets, host lane 0's net6955 and net7076 (outputs of the
buf_6 cells place6956 and place7077), are identical in both DEFs; but their
coupling capacitance at ss_100C_1v60 grew by about 2.6 and 3.1 fF, and
their loads from 0.093 to 0.096 pF and from 0.123 to 0.126 pF, because nets
that the ECO rounds routed again now run beside them. The clearest is host
lane 0's request net net8286, which ECO A taps for its request terms
(u_arb/eco_request_valid_2) and which round A routed again: it couples
5.2 fF to net7076 in the ECO revision. The slower edges add 21 ps to the
arrival at the clock gate (13.671 ns in the base, 13.692 ns in the ECO
revision; 1 ps more from the capture clock). The path keeps +0.113 ns, and
sign-off's slack of the ECO revision, through the views, is +0.108 ns on the
same endpoint. This cause comes from the two revisions' flat timing reports
of the path, their DEF routes and their SPEF coupling entries, compared on
R026's databases, which are identical to R027's; the coupling of each
neighbouring net was not sorted out in full.

ECO bounds
----------

ECO A (sign-off's frozen and goals checks of dpm_eco_a, against the base)
adds 50 cells, removes none, resizes 42 and moves 15 (moved share
0.046%), and ECO B (dpm_eco, against ECO A's result) adds 19, removes 3,
and resizes and moves none, routing 95 nets again. Both are within 150 cells
added and 1% moved; the frozen check holds each round's clock tree equal to
its start but for its 6 new flops, and the rtl and equiv checks prove each
database equivalent to its changed RTL (76 of 13,958 compare points of ECO
A and 74 of 13,975 of the ECO revision rest on 20,000 random cycles, as in
release 1.0). The RTL patches are release 1.0's; the fix of channel 1's
grant is in ECO A's sizing and in the budget view that its round times the
partition with (R024), not in the RTL.

Paths near failing
------------------

Sign-off's paths within 0.5 ns of failing (``make triage``,
flow/scripts/triage_paths.py), on the base::

    func   ss_100C_1v60  setup  host_wr_valid    dpm_host          port, clock gate         2     0.130
    func   ss_100C_1v60  setup  dpm_bank         scan_out[*]       port                     6     0.196
    func   ss_100C_1v60  setup  dpm_split        seq1_part_lba[*]  port                    15     0.207
    func   ss_100C_1v60  setup  scan_in[*]       dpm_bank          port, scan               4     0.228
    func   ss_100C_1v60  setup  dpm_split        seq0_part_lba[*]  port                     7     0.360
    func   ss_100C_1v60  setup  dpm_host         host_wr_ready     port                     1     0.382
    func   ss_100C_1v60  setup  seq1_stat_valid  u_chan1           port, partition pin      1     0.432
    func   ss_100C_1v60  setup  seq0_stat_valid  u_chan0           port, partition pin      1     0.456
    func   ss_100C_1v60  hold   scan_in[*]       dpm_apb           port, scan               1     0.490
    func   ff_n40C_1v95  hold   dpm_split        dpm_host          scan                    68     0.150
    func   ff_n40C_1v95  hold   dpm_bank         dpm_bank          scan                   671     0.151
    func   ff_n40C_1v95  hold   dpm_host         dpm_host          scan                  1602     0.154

and on the ECO revision::

    func   ss_100C_1v60  setup  host_wr_valid    dpm_host          port, clock gate         2     0.108
    func   ss_100C_1v60  setup  dpm_bank         scan_out[*]       port                     6     0.196
    func   ss_100C_1v60  setup  dpm_split        seq1_part_lba[*]  port                    15     0.209
    func   ss_100C_1v60  setup  scan_in[*]       dpm_bank          port, scan               4     0.229
    func   ss_100C_1v60  setup  dpm_split        seq0_part_lba[*]  port                     7     0.364
    func   ss_100C_1v60  setup  dpm_host         host_wr_ready     port                     1     0.393
    func   ss_100C_1v60  setup  seq1_stat_valid  u_chan1           port, partition pin      1     0.433
    func   ss_100C_1v60  setup  seq0_stat_valid  u_chan0           port, partition pin      1     0.458
    func   ss_100C_1v60  setup  1 more groups                                               2     0.497
    func   ss_100C_1v60  hold   scan_in[*]       dpm_apb           port, scan               1     0.487
    func   ff_n40C_1v95  hold   apb_pwdata[*]    dpm_apb           port                     6     0.138
    func   ff_n40C_1v95  hold   dpm_split        dpm_host          scan                    68     0.151
    func   ff_n40C_1v95  hold   dpm_bank         dpm_bank          scan                   670     0.154

Only func mode at ss_100C_1v60 and the first hold groups at ff_n40C_1v95
are shown; shift mode has no setup path within 0.5 ns. The ECO revision's
new hold group is ECO B's write data inputs apb_pwdata[17:16] into the
APB bridge (+0.138 ns, 6 paths). In the partition (dpm_chan), the closest
setup paths are scan_in into u_rx (+0.254 ns), part_ready (+0.278 ns),
stat_valid into the ring clock gate (+0.286 ns), ring_chan_done
(+0.346 ns) and lane_gnt into u_ring (+0.417 ns), and the closest hold
paths at ff_n40C_1v95 are its registered outputs (lane_req_valid
+0.061 ns, lane_req_wdata +0.079 ns).

Own checks
----------

Every own check passes on both revisions (build/verdicts/own_checks.log
and eco_db_checks.log, and the ECO view checks in the run's output). Their
results are given in the following table.

=================  ===============================================  ===============================================
Check              Base                                             ECO revision
=================  ===============================================  ===============================================
scan-sim           16 of 16 flat, 2 of 2 partition, 16 of 16 top    16 of 16 flat, 2 of 2 partition, 16 of 16 top
reset-sim          20 of 20 control bits known                      20 of 20 control bits known
flat-timing        setup +0.135 ns (ss), hold +0.150 ns (ff)        setup +0.113 ns (ss), hold +0.138 ns (ff)
budget-check       PASS, 4 runs; worst +0.213 / +1.299 / +0.044 ns  PASS, 4 runs; worst +0.213 / +1.270 / +0.044 ns
view-compare       +51 ps setup, +35 ps hold (outputs)              +51 ps setup, +35 ps hold (outputs)
flat-clock         clk 3.043 ns, apb_pclk 1.854 ns (ss)             clk 3.041 ns, apb_pclk 1.885 ns (ss)
idle-power         1.83%                                            1.85%
ir-total           VDD 0.224%, VSS 0.234%                           VDD 0.224%, VSS 0.234%
utilization        44.04%                                           44.04%
gated-flat         99.7% (7,533 of 7,552)                           99.7% (7,543 of 7,564)
macros-final       pass, 18 items                                   pass, 18 items
arb-check          --                                               200,000 cycles, 3 of 3 faults caught
=================  ===============================================  ===============================================

Each judging check ran its fault test, and each saw its bad input fail:
budget-check (the grant's budget cut to 5.0 ns), flat-timing (a short
period), flat-clock (a weak tree), scan-sim (4 faults), reset-sim, idle-power
(a busy idle window), ir-total, utilization, gated-flat, macros-final (a
turned bank) and arb-check (3 of 3). view-compare is a measurement; it fails
only when a pin is timed on one side alone or a difference is unexplained,
and none was. ``make channel-check`` (channels at
most 25.8% of their tracks) ran on R027's build after the flow, outside
``make release``.

Hand-off
--------

``make handoff`` ran on R027's build as the last step of ``make release``
and wrote both folders from that build's databases and sign-off extraction;
each passed its check::

    handoff_manifest: 23 files in build/handoff/base/manifest.txt, commit d5b0b3d09768, run d5b0b3d09768
    HANDOFF CHECK PASS: build/handoff/base
    handoff_manifest: 23 files in build/handoff/eco/manifest.txt, commit d5b0b3d09768, run d5b0b3d09768
    HANDOFF CHECK PASS: build/handoff/eco
    handoff_fault: PASS (a missing file, an unmatched port and an unconstrained output were caught)

Each check found its 23 files present and as in the manifest, every endpoint
constrained in func and shift at the three corners, and both netlists with
the same cells (50,377 in the base). The partition's views in both folders
are the sign-off views that the top's sign-off read.

What was not run
----------------

KLayout's density rules; ``make test``, which CI runs at the landing. The
release bars pass with these survivors and unproved points, as in release
1.0::

    - dpm_chan mutants: survivor 31 (all): rtl/dpm_chan_rx.sv:64: u_rx.stage_valid is never reset
    - dpm_chan mutants: survivor 101 (control): rtl/dpm_chan_ring.sv:427: 'ring_host_done != other' stuck at 1, in the logic of u_ring.busy
    - dpm_chan mutants: survivor 103 (control): rtl/dpm_chan.sv:221: stall is never reset
    - dpm_chan mutants: mutants_percent 96.7, control_mutants_percent 90.0
    - dpm mutants: survivors 93 and 106 (control): rtl/dpm_track.sv:227: 'allocate | update' stuck at 1, in the logic of u_track.g_entry[0] and [1].outstanding_q
    - dpm mutants: mutants_percent 100.0, control_mutants_percent 90.0
    - dpm rtl: not a full proof: 76 of 13940 compare points rest on 20000 random cycles (u_apb.apb_prdata[16] and 75 more)
    - dpm_eco_a rtl: not a full proof: 76 of 13958 compare points rest on 20000 random cycles
    - dpm_eco mutants: survivors 93 and 106, as at dpm
    - dpm_eco rtl: not a full proof: 74 of 13975 compare points rest on 20000 random cycles (u_apb.apb_prdata[18] and 73 more)

The top's hand-off Liberty is still written by write_timing_model from the
partition's views, without the derates on its own checks, and is for
planning only.
