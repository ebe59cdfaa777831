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

Detailed routing took 19 minutes (six passes to 0, and no antenna violation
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

The round read sign-off's parasitics of the routed top, cut the one clock
leaf over 0.24 ns at the slow corner, and repaired with 10% margins::

    closure_eco: 1 clock leaves cut
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    closure_eco: 14 cells new or changed, 0 removed, 27 nets to route again
