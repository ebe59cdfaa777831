R014: make signoff as one command, then the repair round with the trunk routed whole
====================================================================================

``make signoff THREADS=8`` rebuilt both levels from a clean clone of commit
84229e0 and ran the sign-off command and the project's own checks on them.
The partition's sign-off configuration of commit 472430d was pulled into the
clone before the partition's sign-off ran, after the CI run of that
configuration had failed its sdc check (below). The repair round
(``make closure-round``) was then run on the routed top four times while its
faults were fixed, and the round's result was signed off with
``signoff run signoff/dpm.toml --record``.

.. image:: images/r014_top_final.png
   :width: 400

Changes going in
----------------

Three causes of R013's misses were fixed ahead of the run:

- Scan chains are stitched once the pins are placed, and each chain starts and
  ends on the flops of its clock nearest its own scan_in and scan_out pins. In
  R013 the chains' last flops lay about 1.7 mm from their scan_out pins. The
  top's chains 4 to 14 now start and end on bank 6's input registers beside
  the south pins, and the partition's chains end 29 um and 38 um from theirs.
- The partition's abstract states each pin's antenna areas from the cells on
  its net (flow/scripts/pin_antenna.py): 0.126 to 0.213 um2 of gate for most
  inputs, where R013 gave every pin 0.06 um2. At 0.06 the ratios of R013's five
  open nets into u_chan1 lay beyond what diodes can reach.
- The partition's scan_in inputs have a minimum delay of 0.1 ns, the top's
  port buffer at the fast corner, in place of 0. At 0, hold repair put 1.3 ns
  (slow corner) of delay cells on each chain input, the cause of R013's flat
  miss from scan_in[1].

The first CI run of these changes failed in the partition's early sign-off::

    fail input_delay/func: scan_in[0], scan_in[1]: [0.1, 10.5] ns as written
         at ss_100C_1v60 (min at most 0, max at least 10.5)

The partition's budgets in signoff/dpm_chan.toml now give scan_in a minimum of
0.1 ns in both modes. The shift budgets name the other ports, because an entry
after "*" can only tighten it.

Partition
---------

SIGNOFF PASS, 27 checks. The chain inputs lost their hold delay cells, so
setup rose from +0.035 ns to +0.177 ns, and the cell area fell by 486 um2.

Top, flow
---------

Global routing had no overflow at 15.04% of the tracks, with setup at
+0.041 ns after the flow's repair. Detailed routing left 20 antenna nets
(R013: 156), and the flow's diode rounds cleared them::

    [INFO ANT-0002] Found 20 net violations.
    [INFO ANT-0002] Found 5 net violations.
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing with those rounds took 89 minutes at 8 threads.

Sign-off of the flow's top gave SIGNOFF FAIL with 28 checks passing. The
antenna check found no net over the ratio and failed only because R013's
pending row still stood. Output setup on the scan_out ports passes. One new
setup miss is open in func mode at ss_100C_1v60::

    -0.17932 ns, host_wr_valid to u_host/g_lane[1].u_lane/u_clock_gate/u_cell/GATE;
    2 of 12858 endpoints miss, by 0.3358 ns in all

The path runs from the north pin through 1.1 mm of wire and five gates into
the enable of host lane 1's clock gate. The gate's clock arrives at 1.25 ns,
1.56 ns ahead of the register (2.81 ns) that the 6.7 ns host budget counts
from, so the path has about 4.2 ns where the lane's registers have 5.8 ns.

Repair round
------------

=====  ============================================================  =====================================================
Try    Round                                                         Sign-off of slack, parasitics and antenna
=====  ============================================================  =====================================================
1      the trunk's 37 nets routed again whole with their rule        parasitics pass (R013: two trunk nets in pieces),
       (740c8c8); 5 cells resized, 7 hold buffers, 84 nets           antenna passes, setup -0.0056 ns on the same path
       routed again
2      setup repaired to 0.15 ns in the round (2ab6405)              -0.0061 ns: sizing within a footprint stopped at
                                                                     +0.061 ns by the round's own estimate
3      any footprint allowed (896ec9d)                               stopped before routing: the estimate stopped at
                                                                     +0.061 ns again
4      each logic cell on a path under the margin takes the next     all three pass: setup +0.113 ns, hold +0.151 ns
       drive strength, on sign-off's parasitics (758c601); 43
       upsized, 1 resized, 8 hold buffers, 150 nets routed again
=====  ============================================================  =====================================================

The round's timing repair runs after the first incremental routing, when the
nets of resized cells have lost their extracted parasitics and are timed with
wire-load models (EST-0027); its estimate of the path read 0.067 ns better
than sign-off's.

The fourth form upsizes before any net is changed, so it works on sign-off's
own extraction; the path into host lane 1's clock gate went from -0.179 ns to
a positive slack, and the worst setup endpoint of the top is now +0.113 ns.
The round itself ran in about 15 minutes at 6 threads. No antenna miss came back after its
reroute, so its antenna steps did not run.

Sign-off of the round's result (``signoff run signoff/dpm.toml -j 10
--record``, with signoff/pending emptied): SIGNOFF PASS, 30 checks passing.
DRC took 41 minutes at -j 10 and found no marker, LVS is clean with the
partition judged by its own run, and no net breaks an antenna rule.

Own checks
----------

The own checks of ``make signoff`` ran on the flow's top. They passed, but for
flat timing, which found -0.168 ns (TNS -0.355 ns) on the path that sign-off
found, host_wr_valid into host lane 1's clock gate. R013's flat miss from
scan_in[1] is gone. flat-timing's pending row still named that miss, so
own_checks.sh printed the check as open with the row's old text.

The same checks ran again with flow/scripts/own_checks.sh on the round's
result, with ir-total after its sign-off:

=================  =====================================================================  ======
Check              Result                                                                 Status
=================  =====================================================================  ======
scan-sim           16 of 16 chains flat, 2 of 2 in the partition, 16 of 16 at the top      PASS
reset-sim          20 control output bits known after reset                               PASS
flat-timing        func setup at ss_100C_1v60 -0.027 ns (TNS -0.035 ns), seq1_stat_valid  FAIL
                   into u_chan1's ring clock gate; hold +0.151 ns at ff_n40C_1v95; every
                   path between the levels meets
flat-clock         clk 3.137 ns, apb_pclk 2.076 ns, SRAM offset 0.129 ns                  PASS
idle-power         1.91% (0.849 mW idle, 44.5 mW full load)                               PASS
ir-total           VDD 0.047%, VSS 0.049%                                                 PASS
utilization        44.04%                                                                 PASS
gated-flat         99.7% (7,533 of 7,552)                                                 PASS
=================  =====================================================================  ======

The flat miss runs from seq1_stat_valid through the top's port buffer and
seven gates inside u_chan1 into its ring clock gate's enable. The
partition's timing view has no clock-gate enable checks, so neither the
top's sign-off nor the repair round sees the path. The partition's own run
meets it with its 6.3 ns budget, and flat timing takes its reference register
inside u_chan1 at 2.80 ns. Whether the path already missed before the round
is not known, because the second run wrote over the first one's flat report.
It stands in signoff/pending.

Figures before and after, the top:

=======================  =========================  =========================  =========================
Figure                   R013                       R014 flow                  R014 round
=======================  =========================  =========================  =========================
Verdict                  SIGNOFF OPEN, 28 passing   SIGNOFF FAIL, 28 passing   SIGNOFF PASS, 30 passing
Setup, ss_100C_1v60      -0.061 ns (output ports)   -0.179 ns (clock gate)     +0.113 ns
Hold, ff_n40C_1v95       +0.108 ns                  +0.121 ns                  +0.151 ns
Antenna nets             6                          0                          0
Flat setup               -0.170 ns                  -0.168 ns                  -0.027 ns
Cell area                313,307 um2                314,060 um2                314,328 um2
Routing with diodes      73 min (8 threads)         89 min (8 threads)         --
=======================  =========================  =========================  =========================

What failed or was not run
--------------------------

- ``make signoff`` ran as one command without the repair round, which it
  now contains (commit 5a0c65f). The round and its sign-off were run by hand
  on the same build, so make signoff with the round inside has not yet run as
  one command.
- The flow's top failed sign-off's antenna check on a stale pending row only;
  its sign-off was not run again after the row was removed.
- The second and third forms of the round were judged by sign-off's slack,
  parasitics and antenna checks only, and the third was stopped before
  routing. Sign-off of the second form in full was stopped in DRC once the
  fourth passed.
- Flat timing misses by -0.027 ns (above); it stands in signoff/pending.
