R009: partition signed off
==========================

R008's three faults were fixed in flow/dpm_chan/clock.tcl and the partition was
built again from its placement: the clk port now drives one clkbuf_16 beside the
pin, and that buffer drives the three gates; every dummy load of the tree builder
goes, inverters and bufinv cells included (eleven had stayed as sinks); nets
carry names of their own. The rebuild below each gate moved unchanged into
flow/scripts/gate_tree.tcl, so that the top can use it; a CTS rerun with the
moved code wrote a byte-identical 4_1_cts.odb.

.. image:: images/r009_partition_routed.png
   :width: 300

The port buffer costs part of the insertion share. The views written from the
tree give a clock tree path of 1.249 to 1.417 ns at ss_100C_1v60, against 1.00 to
1.28 ns in R008 and the 1.3 ns share in the specification's budget; the top's
trunk now takes the 0.1 ns (R010). Routing converged in eight passes, and after
the router's antenna repair (4 diodes) in another four::

    pass   1     2     3     4    5    6  7  8  |  1    2   3   4
    count  6556  3807  3629  799  115  4  3  0  |  134  50  51  0

``signoff run signoff/dpm_chan.toml --record`` passed every check that applies::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults, record

The figures before and after are listed in the following table.

=====================================  =============  ============
Figure                                 R008           R009
=====================================  =============  ============
Setup slack, ss_100C_1v60 (ns)         +0.263         +0.244
Hold slack, ff_n40C_1v95 (ns)          +0.175         +0.161
Clock arrival, mean, ss (ns)           --             1.362
Port skew, ss (ns)                     0.090          0.124
Clock slew, tt (ps)                    122            136
Cell area (um2)                        97,828         97,687
Power, workload at tt (mW)             not run        6.32
Static IR drop, worst rail (%)         not run        0.012
Checks passed                          18             27
=====================================  =============  ============

Six mutants survived in the control and all draws: a constant bit of the error
FIFO's write index, stage_valid of the inbound side and the partition's stall
register without reset, the parts FIFO's full flag condition, and two stuck-at-1
conditions in the ring (word_pop, busy). The check passes at its threshold, but
each survivor is open work for the bench. The IR figure is the partition's own,
with its supply pins taken as ideal; the top adds its drop (section 10 of the
specification).
