R022: make release as one command
=================================

R022 is the release run. ``make release`` ran as one command, from the
sources to the release bars of every level, in a clean clone of commit
f4fe75f at /work/r022 (beside the locked limits), at THREADS=8 with an empty
HOME. It started at 06:34:36 and ended at 11:55 (5 h 21 min), with exit status
0. Every level gives SIGNOFF PASS with --record and under the release bars, and every own check passes on both revisions: release 1.0 is commit f4fe75f.

f4fe75f differs from release 1.0 of R021 (4be692e) in the Makefile's
``signoff`` and ``release`` targets only, and in files that neither the
flow nor sign-off reads (the R021 record and the README). The flow's
scripts, settings, constraints, RTL, sign-off configurations and ECO
scripts are 4be692e's.

.. image:: images/r021_eco_final.png
   :width: 400

The layout is R021's: the databases of both levels and of both revisions
are identical to R021's (Databases, below).

The release target
------------------

R021's ``make release`` would have run its release bars after the whole of
``make signoff``, one level after the other, and ended about 6.3 hours after
its start. In f4fe75f each level's release bars start as soon as that
level's recorded sign-off has ended, into a folder of their own
(build/signoff/release_NAME), so the recorded runs' folders stay for the
hand-off and the own checks:

- the partition's, beside the top's flow;
- the top's, beside the ECO rounds (a top's bars read the partition's
  recorded run, which sign-off's levels check takes from build/signoff);
- the ECO revision's, beside its recorded run, with the ECO revision's
  checks that read only its database.

The base's own checks and the check of ECO A alone now run beside round B,
and arb-check, which copies the ECO sources again, runs last. The flows keep
THREADS=8.

Thread count
------------

A trial built the partition from the same commit at 14 threads
(``make chan-finish THREADS=14``) before R022 started. Every stage's
database up to detailed routing was byte for byte R021's (8 threads), and
so was the final DEF (MD5 5ba2de49cfe83840d206dc4bb0222215); only the
GDS and SPEF files differed, in their headers. The partition took
27 min 58 s against R021's 29 min: detailed routing, most of the time,
runs hardly faster on more threads on this machine, so R022 kept 8.

Time line
---------

The steps' end times are given in the following table (wall clock, 15 cores).

=================================  ========
Step                               Ended
=================================  ========
Partition to GDS                   07:08:15
Partition views                    07:08:41
Top synthesis                      07:09:39
Top global placement               07:33:32
Top clock tree                     07:41:45
Top global route                   07:51:34
Top detailed route                 08:55:30
Top to GDS                         08:59:55
Repair round, first attempt ended  09:06:04
Repair round                       09:22:37
Repair round GDS                   09:26:50
Partition sign-off                 07:21:02
Partition release bars             07:32:40
Top sign-off                       10:08:01
Own checks of the base             10:19:25
Top release bars                   10:50:20
ECO A round                        10:28:18
ECO A GDS                          10:33:22
ECO A check                        10:38:44
ECO B round                        11:03:37
ECO B GDS                          11:07:29
ECO revision db checks             11:20:29
ECO revision sign-off              11:50:49
ECO revision release bars          11:51:18
make release ended                 11:55
=================================  ========

Databases
---------

Each result is compared with R021's by the MD5 of its file, as given in the
following table.

=======================  ================================  ============
Result                   MD5 in R022                       Against R021
=======================  ================================  ============
partition DEF            5ba2de49cfe83840d206dc4bb0222215  same
top flow's DEF           79975c6777878a75013f8113aae869cc  same
repaired top DEF (base)  03c1616c6832a3f81a2dd7a9256eb228  same
ECO A DEF                03dbdcf8b3365748c08a9d219d64a52d  same
ECO revision DEF         63f8d83ded1f025ed10811f68071fb1b  same
base netlist             90ebb4546d86ca21d1679a2791a95a08  same
ECO revision netlist     9b93c568e958f15b6afdc825e5a76c05  same
=======================  ================================  ============

Every database is identical to R021's, so every figure of R021 stands for R022.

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
passed at every level. runs/signoff.csv, rewritten by the recorded runs, is
unchanged.

Own checks
----------

The own checks' summaries on the base::

    PASS  scan-sim
    PASS  reset-sim
    PASS  flat-timing
    PASS  flat-clock
    PASS  idle-power
    PASS  ir-total
    PASS  utilization
    PASS  gated-flat
    PASS  macros-final

and on the ECO revision::

    PASS  eco-arb-check
    PASS  eco-flat-clock
    PASS  eco-flat-timing
    PASS  eco-gated-flat
    PASS  eco-idle-power
    PASS  eco-ir-total
    PASS  eco-macros-final
    PASS  eco-reset-sim
    PASS  eco-scan-sim
    PASS  eco-utilization

Their figures equal R021's (runs/r021_release_run.rst, Own checks), the databases being the same.

Flat timing of the ECO revision
-------------------------------

The flat timing check passes on the ECO revision with +0.011 ns at
ss_100C_1v60, as in R021. The path (flat, R021's views, identical to
R022's) leaves channel 1 on rx_level[3] (u_rx word count[3] through
u_chan1/place448, a buf_12 with 44 loads), crosses two antenna buffers of
the ECO round and ECO A's urgency terms in the arbiter (eco_urgent_1_0,
eco_request_1_0, eco_clear_1_0, eco_request_valid_2), the arbiter's grant
logic and two repeaters, and returns on lane_gnt through the partition's
input delay cell to u_ring pos[11]. The falling grant reaches channel 1 at
11.928 ns, 9.17 ns after the mean clock arrival at channel 1's 1,644
register clock pins (2.757 ns), where the partition's constraints allow
8.6 ns.

The top's sign-off reads the partition as its Liberty view and gives the
same path +0.293 ns. That view states lane_gnt's setup requirement as a
scalar, 2.162 ns falling and 2.275 ns rising. flow/scripts/view_setup_probe.tcl
times the same input to pos[11] in the partition's netlist with sign-off's
extraction::

    derated, ideal edge                rise requirement 2.524 ns
    derated, ideal edge                fall requirement 2.282 ns
    derated, 0.287 ns edge             rise requirement 2.650 ns
    derated, 0.287 ns edge             fall requirement 2.411 ns
    no derate, 0.287 ns edge           rise requirement 2.432 ns
    no derate, 0.287 ns edge           fall requirement 2.204 ns
    no derate, ideal edge              rise requirement 2.312 ns
    no derate, ideal edge              fall requirement 2.081 ns

The view's figures lie near the case without derates for an ideal edge
(within 0.08 ns; the view was written from the flow's extraction, the probe
reads sign-off's). The view thus leaves out the late derate on the
partition's data path and the early derate on its clock path (about
0.2 ns here) and the slower edge that the top drives (about 0.13 ns), and
the top's sign-off overstates the slack of paths that end in the partition
by that much. The flat check is the one that sees them, and it passes.
The path was not repaired; doc/integration.rst now says that the Liberty
views are for planning and the chip's sign-off timing should read the
netlists and SPEF.

What was not run
----------------

KLayout's density rules; ``make handoff`` on R022's build (R021's hand-off
folders were built from the same databases and passed their check);
``make test``, which CI runs at the landing. The release bars pass with
these survivors and unproved points, as in R021::

    - dpm_chan mutants: survivor 31 (all): rtl/dpm_chan_rx.sv:64: u_rx.stage_valid is never reset
    - dpm_chan mutants: survivor 101 (control): rtl/dpm_chan_ring.sv:427: 'ring_host_done != other' stuck at 1, in the logic of u_ring.busy
    - dpm_chan mutants: survivor 103 (control): rtl/dpm_chan.sv:221: stall is never reset
    - dpm_chan mutants: mutants_percent 96.7, control_mutants_percent 90.0
    - dpm mutants: survivor 93 (control): rtl/dpm_track.sv:227: 'allocate | update' stuck at 1 as the condition of 'if (allocate | update) begin', in the logic of u_track.g_entry[0].outstanding_q
    - dpm mutants: survivor 106 (control): rtl/dpm_track.sv:227: 'allocate | update' stuck at 1 as the condition of 'if (allocate | update) begin', in the logic of u_track.g_entry[1].outstanding_q
    - dpm mutants: mutants_percent 100.0, control_mutants_percent 90.0
    - dpm rtl: not a full proof: 76 of 13944 compare points rest on 20000 random cycles (u_apb.apb_prdata[16], u_apb.apb_prdata[17], u_apb.apb_prdata[18] and 73 more)
    - dpm_eco mutants: survivor 93 (control): build/eco/rtl/dpm_track.sv:227: 'allocate | update' stuck at 1 as the condition of 'if (allocate | update) begin', in the logic of u_track.g_entry[0].outstanding_q
    - dpm_eco mutants: survivor 106 (control): build/eco/rtl/dpm_track.sv:227: 'allocate | update' stuck at 1 as the condition of 'if (allocate | update) begin', in the logic of u_track.g_entry[1].outstanding_q
    - dpm_eco mutants: mutants_percent 100.0, control_mutants_percent 90.0
    - dpm_eco rtl: not a full proof: 74 of 13979 compare points rest on 20000 random cycles (u_apb.apb_prdata[18], u_apb.apb_prdata[19], u_apb.apb_prdata[21] and 71 more)

