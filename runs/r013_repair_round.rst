R013: top rebuilt with the leaf slew guard and antenna margin, then the repair round
====================================================================================

Both levels were rebuilt from synthesis in one checkout on a new machine, with
the stages run by the Makefile's level targets (``make chan-abstract
VIEW_SOURCE=6_final``, ``make top-finish VIEW_SOURCE=6_final``, THREADS=8) at
commit 569e844. The repair round (flow/scripts/closure_eco.tcl) was then run
on the routed top through the flow's ``run`` target in the variant closure,
four times from the same routed database while its faults were fixed; the
last form is the one committed with this record. ``make signoff`` was not
run as one command in this run.

.. image:: images/r013_top_routed.png
   :width: 400

Partition
---------

The partition's flow is unchanged since R012, and its figures repeat exactly:
setup +0.035 ns, hold +0.156 ns, cell area 98,025 um2, 6.36 mW. Sign-off gives
SIGNOFF PASS. Its GDS was streamed again by a later make call, so sign-off ran
a second time on that GDS, which the top's lvs and levels checks require.

Top before the repair round
---------------------------

Two fixes went into the top's flow for R012's misses:

- The leaf slew guard in flow/dpm/clock_balance.tcl upsized or cut 9 leaves
  whose registers saw more than 0.19 ns at the slow corner on placement
  parasitics. The worst clock slew at sign-off fell from 163.9 ps (R012) to
  130.7 ps.
- A second antenna repair after global routing, to 30% under the ratio
  (flow/dpm/global_route.tcl), left no estimated violation. After detailed
  routing there were still 156, and five diode rounds left 6 nets, five of
  them into pins of u_chan1::

    Net: net7335
      Pin:   u_chan1/part_entry[4] (dpm_chan)
    Net: net7754
      Pin:   u_chan1/lane_rdata[21] (dpm_chan)

The placement hook of R012 (port buffers beside their pins, delay cells made
buf_4) was exercised by a full build for the first time: 603 port buffers
moved, scan_out slews now pass, and the port buffer ahead of u_chan0's
stat_valid is a buf_4. Global routing had no overflow at 15.08% of the
tracks, and detailed routing took 35 minutes (66 in R012).

Sign-off of the flow's routed top (results=base): SIGNOFF FAIL, 24 checks
passing. antenna is open on the 6 nets. slack fails on three output ports in
func mode at ss_100C_1v60::

    -0.0611   u_host/u_out/skid_tag[3]$_DFFE_PP_/Q to scan_out[9]
    -0.0387   u_host/g_lane[1].u_lane/beat_store[131]$_DFFE_PP_/Q to scan_out[5]
    -0.0190   u_host/g_lane[1].u_lane/write_store[74]$_DFFE_PP_/Q to scan_out[6]

Each path ends in wire buffers over about 1.1 mm to the south edge, with 0.57
to 0.66 ns on the last stage. clocks and electrical fail only because their
pending rows no longer match a miss. lvs and levels failed because the
partition's GDS had been streamed again after its sign-off (above).

Repair round
------------

The round's faults, each found on this database and fixed before the next
try:

=====  ===================================================================  ===========================================================
Try    Stop                                                                 Fix
=====  ===================================================================  ===========================================================
1      RSZ-0074 in repair_timing: no global route for a net that            timing repair in a second incremental global route, after
       repair_design had just changed                                       the first has routed repair_design's nets again
2      setup still short: repair_timing cannot rebuffer a routed net        a repeater at the middle of each single-load net over
       (RSZ-0075), and sizing gave 3 cells                                  800 um on the path of an output port that misses setup
3      ODB-0373: a diode for a trunk net, which the round holds             the trunk's flags are released before antenna repair
4      completed                                                            --
=====  ===================================================================  ===========================================================

The completed round held 37 trunk nets and the 75 cells on them, put 10
repeaters on output paths (for example 1,090 um toward scan_out[9]), resized
3 cells and added 25 hold buffers, and rerouted 79 nets. Its antenna steps
did not converge: 10 nets after the first reroute, then 4, 3, and 1 after
three buffers ahead of pins, and 4 at the end of the third round, since each
reroute put other long nets over the ratio.

Sign-off of its result was stopped after its first checks, once they showed
that the result was worse than the flow's own top::

    FAIL  parasitics   2 of 28532 loaded nets have no or partial parasitics
                       (unrouted or open?): clock_gate_feed_wn_net, clock_gate_feed_en_net
    FAIL  slack        output_setup/func/ss_100C_1v60: -0.20582 ns, to scan_out[8];
                       5 of 350 endpoints miss
    OPEN  antenna      4 nets
    PASS  electrical   19 of 19

Two nets of the clock trunk came out open again, although the round held their
cells through its repairs. Both already carried an antenna diode from the
flow's own rounds, and R012's open trunk net was clock_gate_feed_en_net too,
while clock_gate_feed_es_net, which has none, came through whole. The
router's passes in the round, with the trunk's rule taken off, broke them. The repeaters did shorten
the port paths (scan_out[8] arrives at 5.82 ns), but with clock_gate_feed_en
driving 38 fF in place of 148 fF the register that the port budgets take as
the mean clock arrival moved, and the required time fell by 0.16 ns. The
round therefore stays outside ``make signoff``, and the sign-off below is of
the flow's own top.

Sign-off
--------

``signoff run signoff/dpm.toml --record`` on the flow's routed top, after the
partition's second sign-off: SIGNOFF OPEN, 28 checks passing, with antenna
(6 nets) and slack (the three output ports above) open. DRC took 49 minutes
at -j 10 and found no marker; LVS is clean with the partition judged by its
own run. The project's own checks on the same top:

=================  =====================================================================  ======
Check              Result                                                                 Status
=================  =====================================================================  ======
scan-sim           16 of 16 chains flat, 2 of 2 in the partition, 16 of 16 at the top      PASS
reset-sim          20 control output bits known after reset                               PASS
flat-timing        func setup at ss_100C_1v60 -0.170 ns (TNS -0.428 ns), scan_in[1] into  OPEN
                   u_chan0/u_tx/return_data[17] SCD; every path between the levels meets
flat-clock         clk 3.033 ns, apb_pclk 2.252 ns, SRAM offset 0.108 ns                  PASS
idle-power         1.99% (0.884 mW idle, 44.4 mW full load)                               PASS
ir-total           VDD 0.046%, VSS 0.048%                                                 PASS
utilization        44.04%                                                                 PASS
gated-flat         99.7% (7,533 of 7,552)                                                 PASS
=================  =====================================================================  ======

R012's flat miss into u_chan0's ring clock gate is gone: the port buffer
there is a buf_4. A check of the partition's view showed why the top never
saw that path. write_timing_model leaves out every input's path into a
clock gate's enable, which for 18 inputs (ring_host_done[*], stat_valid,
part_valid, rx_valid, lane_rvalid, scan_en) is the worst path inside the
partition, by up to 5.2 ns of slack. A view raised by those slack
differences came out 3 to 5 ns stricter than the partition's own analysis,
so the views stay as written and only flat timing judges those paths.

The new flat miss is on the chain input of u_chan0 in func mode. The top's
view-based sign-off gives +0.049 ns at the partition pin, and the partition's
own run gives +0.035 ns with its 10.5 ns budget, but the hold delay of
1.55 ns on that input inside the partition leaves less room for the run from
the die pin than the budget assumes.

Figures before and after, the top (R012 is the flow's top of that run):

=======================  =========================  =========================
Figure                   R012                       R013
=======================  =========================  =========================
Verdict                  SIGNOFF FAIL, 26 passing   SIGNOFF OPEN, 28 passing
Setup, ss_100C_1v60      +0.111 ns                  -0.061 ns (output ports)
Hold, ff_n40C_1v95       +0.144 ns                  +0.108 ns
Clock slew               163.9 ps                   130.7 ps
Antenna nets             3                          6
Port slew (electrical)   1.616 ns on scan_out[11]   passes
Flat setup               -0.430 ns                  -0.170 ns
Cell area                310,870 um2                313,307 um2
Detailed routing         66 min                     35 min
=======================  =========================  =========================

What failed or was not run
--------------------------

- The repair round's antenna steps do not converge, and its router passes
  still open trunk nets that carry a diode. Routing the trunk's nets again
  from their guides inside the round, or a trunk without its double-width
  rule in the flow, is the next thing to try.
- The flat-timing miss of R012 was not judged on the repair round's result.
- Only the top's sign-off and the own checks ran on the flow's top from this
  build; ``make signoff`` as one command did not run.
