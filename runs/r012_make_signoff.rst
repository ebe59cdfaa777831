R012: both levels rebuilt by make signoff, and the top's closure round
=====================================================================

``make signoff THREADS=8`` was run as one command in a clean clone of commit
6176977 (its Makefile is that of cb299c4): the partition from synthesis to GDS
and its sign-off, the top from synthesis against the routed partition's views
to GDS, the top's sign-off and the project's own checks. The closure round
(``make top-closure``, flow/scripts/closure_eco.tcl) was written while it ran
and was then run on its routed top from commit 59a18cc, followed by the top's
sign-off of the closure variant and the own checks on it.

.. image:: images/r012_top_routed.png
   :width: 400

Trial build
-----------

Before the sign-off build, the top was built with the new top-level scripts
against the R010 partition's views, through global routing. Two faults came
from it, and both fixes went into the sign-off build before its top was
placed:

- scan_in[1] still missed setup by 0.095 ns at global routing. The port's
  buffer had been placed next to u_chan0's pin, so the board's buf_2 drove
  about 350 um of wire (0.28 ns) and the buffer another 0.39 ns. Port buffers
  now move to the core edge beside their pins after global placement.
- On placement parasitics one leaf of the APB gate spanned 1.2 mm: the tree
  builder had hung registers on an upper level of the tree. Leaves are now cut
  at the median of their longer side until they span at most 250 um.

The trial was then routed and used to try the closure round (below).

Partition
---------

.. image:: images/r012_partition_routed.png
   :width: 200

The partition's chain inputs now have 10.5 ns outside (the top's 10 ns and the
run from the die pin beside it), against 4.5 ns before. Hold repair still
puts 1.55 ns of delay cells on each chain input at the slow corner, since the
minimum input delay stays 0 ns, and that path sets the partition's setup
slack::

    10.5000   11.9299 v input external delay
     1.1735   13.1231 v hold1111/X (sky130_fd_sc_hd__dlygate4sd3_1)
     0.3952   13.5183 v input113/X (sky130_fd_sc_hd__clkdlybuf4s15_1)

Detailed routing took 19 minutes (seven passes to 0, one antenna round, and no antenna violation
after it). ``signoff run signoff/dpm_chan.toml``: SIGNOFF PASS, 28 checks.

Top level
---------

The floorplan check passed (44.0% utilization, every pin on its listed edge).
After global placement 532 port buffers moved to their pins, the test_mode net
was buffered (the port now drives one buffer), and repair placed 2,011
buffers with the new margins. The tree scripts cut 60 leaves and gave the APB
gate ten leaves under five trunk buffers::

    clock_balance: 60 leaves split
    clock_balance: partition register mean 2.938 ns
    clock_balance: round 5, 0 groups early, least deficit -0.224 ns

The post-tree repair met setup (+0.131 ns, the worst at u_chan1's scan_in[1])
with 152 hold buffers. Global routing had no overflow and used 15.08% of the
tracks; channel_tracks.py found the busiest channel, c2', at 29.1%. After its
repair setup was +0.050 ns. Detailed routing reached 0 violations in seven
passes (28,790, 16,434, 15,447, 2,034, 122, 8, 0), and its antenna rounds left
3 nets (34, 12, 8, 4, 3). Placement took 16 minutes, the tree 3.5, global
routing 6.3 and detailed routing 66 on 8 threads.

Sign-off of the routed top, before the closure round: 26 checks passed, DRC
among them (2480 s), LVS, levels, crossings, equiv, gatesim, mutants, IR
drop and power. Setup is +0.111 ns at ss_100C_1v60 and hold +0.144 ns. The
misses were::

    FAIL  antenna      3 nets: crc_entry[2] on met3 (ratio 14697, at most
                       12163), two nets into u_chan1's part_entry pins
    OPEN  clocks       163.87 ps (at most 150) at tt_025C_1v80, 19 of 4264
                       pins, one leaf of the APB gate
    OPEN  electrical   slew 1.616 ns (at most 1.5) on scan_out[11]
    FAIL  slack        only the stale pending row dpm:slack
    FAIL  record       figures moved from R010

The leaf that breaks the clock slew limit drives 19 registers over 182 fF of
wire. scan_out[11] was driven from the die's centre by a buffer of
timing-driven placement that had taken the port buffer's place, so it was
not moved to the pin; the script now moves any buffer alone on a port's net.

The power figure rose from 83.7 to 97.9 mW. The top's own cells give 37.2 mW
against 35.7 in R010; the rest is the partitions' 6.36 mW each, which this
sign-off adds from the partition's own run and R010's did not.

Closure round
-------------

The round (``make top-closure``) reads sign-off's parasitics of the routed
top. Its first form repaired with the flow's margins; on the trial top that
touched 424 cells and 986 nets, too many for a last round, so the margins
became 10%. Three further forms ran on R012's routed top, each from the same
database:

====  =====================================================  ===========================================
Form  Content                                                Result
====  =====================================================  ===========================================
v2    1 clock leaf cut, 269 port buffers from delay cells    1 antenna net left after three diode rounds
      to buf_4, repair with 10% margins, 17 hold buffers     (met3 into u_chan1/part_entry[4])
v3    v2 and a buffer beside a pin that diodes cannot fix    antenna, clocks and slack pass; 5 trunk
                                                             nets open, scan_out[11] still 1.616 ns
v4    v3 with the trunk's routing rule taken off and a       electrical and slack pass; 1 trunk net
      repeater on each output port over the slew limit       open, 3 antenna nets
====  =====================================================  ===========================================

v3's sign-off (commit ac52815's script) passed antenna, clocks (the cut leaf)
and slack, and every check that ran before it was stopped except these::

    FAIL  routing      opens: 5 of 28796 signal nets open: clock_gate_feed_en_net,
                       clock_pin_net, clock_gate_feed_es_net, clock_root_0_net,
                       clock_root_1_net
    FAIL  lvs          the same 5 nets in 2 pieces each
    FAIL  parasitics   the same 5 nets without full parasitics
    OPEN  electrical   slew 1.616 ns on scan_out[11]

The five are the trunk's nets with the double-width rule. The router rerouted
them in its incremental passes, although no cell on them changed, and left
each in two pieces; a trial of the antenna step alone on v2's result stopped
on the same nets (DRT-0206, checkConnectivity). repair_design did not treat
the port scan_out[11], whose slew the timer reports at the port only. The
run was stopped during DRC, and the own checks that read its extraction
(flat timing and flat insertion) refused the partial parasitics.

v4 (the committed script) put repeaters on scan_out[11] and scan_out[6]. Its
diode rounds left 2 nets, and the buffers beside their pins left 3 others.
``signoff run --only parasitics,routing,antenna,electrical,clocks,slack,lvs``
on it gave::

    FAIL  antenna      3 nets: chan_level[2] on met3 (563 of 400),
                       crc_entry[2] on met5 (21967 of 17901), u_xbar/net7154
                       on met2 (761 of 400)
    FAIL  parasitics   clock_gate_feed_en_net without full parasitics
    FAIL  routing      1 net open: clock_gate_feed_en_net; 2 met4 Min_Area
                       markers on the same net
    pass  electrical, slack and clocks (only their stale pending rows failed)

Taking the double-width rule off left one of the five trunk nets open instead
of five. Its LVS had not ended when this record was written.
The round therefore stays outside ``make signoff``, and signoff/pending keeps
R012's misses of the flow's own routed top. The partition's rows in
runs/signoff.csv are still R009's, and the top's R010's: R012's runs were made
without --record, which ``make signoff`` now passes.

What was not checked
--------------------

The repair round's results were not judged by DRC, and v4's LVS had not
ended. Flat timing and flat insertion did not run on
either round's result, since their extraction lacked the open trunk nets.
