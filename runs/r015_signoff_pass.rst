R015: make signoff from a clean clone, the repair round past a pin without access
=================================================================================

``make signoff THREADS=8`` rebuilt both levels from a clean clone of commit
307aff3. That commit raised the partition's status input budget from 6.3 to
6.6 ns, against R014's flat miss into channel 1's ring clock gate. The top's
repair round then stopped in detailed routing, and make signoff ended there::

    [ERROR DRT-1231] Pin u_host/g_lane\[1\].u_lane/chan_done\[4\]$_DFF_PN0_/RESET_B does not have access point
    Error: closure_eco.tcl, 348 DRT-1231

The round was run again on the same routed top with ``make closure-round``.
A first fix routed again inside the same session after freeing the pin's net
(commit 676def8). It routed the whole top from the start, with 31,239
violations in its first iteration, and was stopped. The committed form
(b22ccac) writes the pin to no_access_pins.txt and stops the round, and make
runs the round again with that pin's net among the nets routed again. Its
second run routed clean. The round's result was signed off with
``signoff run signoff/dpm.toml -j 8 --record``, and the own checks were run
with flow/scripts/own_checks.sh.

.. image:: images/r015_top_final.png
   :width: 400

Partition
---------

SIGNOFF PASS, 27 checks. The status inputs' 0.3 ns of extra budget made the
partition's repair size up the ring clock gate's enable logic, and setup rose
from +0.177 ns to +0.221 ns, with hold at +0.169 ns and 97,510 um2 of cells.

Top, flow
---------

Global routing had no overflow at 14.84% of the tracks. Detailed routing took
66 minutes at 8 threads and left one antenna net, which the flow's diode round
cleared. The flow's top missed setup in func mode at ss_100C_1v60 as R014's
did::

    -0.14162 ns, host_wr_valid to u_host/g_lane[0].u_lane/u_clock_gate/u_cell/GATE;
    2 of 12858 endpoints miss, by 0.256 ns in all
    output_setup: -0.061416 ns, u_split/g_actuator[0].u_queue/read_pointer_q[1]$_DFFE_PN0P_/Q to seq0_part_lba[15]

Repair round
------------

The round upsized 30 cells on paths under the margin, swapped 7 port buffers
from delay cells to buf_4 and routed 123 nets again, the trunk's 33 nets and
the net of the pin without access among them. Its own estimate ended at
+0.157 ns setup and +0.151 ns hold, and no antenna miss came back.

Sign-off of the round's result gave SIGNOFF PASS with 30 checks passing. The
following table compares it with R014's.

======================================  ==============  ==============
Figure                                  R014            R015
======================================  ==============  ==============
Setup, ss_100C_1v60 (worst endpoint)    +0.113 ns       +0.096 ns
Hold, ff_n40C_1v95                      +0.151 ns       +0.137 ns
Cell area                               314,328 um2     312,905 um2
Power, test=workload, tt_025C_1v80      98.2 mW         97.7 mW
DRC markers, antenna nets               0, 0            0, 0
======================================  ==============  ==============

The worst endpoint is now the output seq0_part_lba[11] from the splitter's
read pointer, +0.096 ns. Among register and clock gate endpoints the worst is
host lane 0's clock gate from host_wr_valid, +0.365 ns.

Own checks
----------

The own checks ran on the round's result after its sign-off. The following
table gives their results.

=================  =====================================================================  ======
Check              Result                                                                 Status
=================  =====================================================================  ======
scan-sim           16 of 16 chains flat, 2 of 2 in the partition, 16 of 16 at the top      PASS
reset-sim          20 control output bits known after reset                               PASS
flat-timing        func setup at ss_100C_1v60 +0.070 ns; hold +0.142 ns at ff_n40C_1v95;  PASS
                   every path between the levels meets
flat-clock         clk 2.995 ns, apb_pclk 2.214 ns, SRAM offset 0.080 ns                  PASS
idle-power         1.99% (0.874 mW idle, 43.97 mW full load)                              PASS
ir-total           VDD 0.046%, VSS 0.051%                                                 PASS
utilization        44.04%                                                                 PASS
gated-flat         99.7% (7,533 of 7,552)                                                 PASS
=================  =====================================================================  ======

R014's flat miss into u_chan1's ring clock gate (-0.027 ns) is gone. flat-timing
still had its pending row from R014, so own_checks.sh printed it as failing
with the row standing; the row is removed with this record.

What was not run
----------------

make signoff did not run as one command to its end: it stopped at the repair
round, and the round, the top's sign-off and the own checks were run by hand
in the same clone, on the same routed top, with the commits named above
pulled in. The partition's sign-off ran inside make signoff.
