R019: make signoff to its end, base and ECO revision
====================================================

``make signoff`` (THREADS=8, SIGNOFF_THREADS=12) was started in a clean clone
of commit 402e59d and ran to its end in 2 hours 9 minutes, with exit status 0.
Inside that one command it built the partition and the top, ran the top's
repair round, signed off both levels, ran the base's own checks, built the
ECO revision on the signed-off top, signed it off and ran the own checks on
it::

    dpm_chan: sign-off pass
    dpm: sign-off pass
    dpm_eco: sign-off pass
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:08:50

.. image:: images/r019_eco_final.png
   :width: 400

The repair round stopped once on the pin without access that R015 and R017
met (DRT-1231 on ``u_host/g_lane[1].u_lane/chan_done[4]`` RESET_B), and make
ran it again with that pin's net routed again. The partition's and the top's
routed databases and the repair round's result are identical to R017's, as
the following table shows.

====================================  ================================  ================================
File (MD5)                            R017                              R019
====================================  ================================  ================================
dpm_chan base 6_final.def             5ba2de49cfe83840d206dc4bb0222215  5ba2de49cfe83840d206dc4bb0222215
dpm base 6_final.def                  d69e12ea3d715fb99cd9931409896d74  d69e12ea3d715fb99cd9931409896d74
dpm closure 6_final.def               98236a9415d937386ae54cd7c5e9b7b7  98236a9415d937386ae54cd7c5e9b7b7
dpm closure 6_final.v                 e58554623b5dbc2845f9868da06cac0c  e58554623b5dbc2845f9868da06cac0c
====================================  ================================  ================================

Sign-off
--------

Every level gives SIGNOFF PASS::

    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dpm_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO round ran at 8 threads and gave the figures of R018, which ran it at
7 threads on the same base::

    eco: 69 cells added, 2 removed, 33 resized, 13 of 77550 moved

The sign-off figures are given in the following table. runs/signoff.csv
was rewritten by this run with the same values.

=====================================  ==============  ==============  ==============
Figure                                 dpm_chan        dpm             dpm_eco
=====================================  ==============  ==============  ==============
Setup, ss_100C_1v60                    +0.221 ns       +0.096 ns       +0.098 ns
Hold, ff_n40C_1v95                     +0.169 ns       +0.137 ns       +0.139 ns
Cell area                              97,510 um2      312,905 um2     314,387 um2
Power, test=workload at tt             6.32 mW         97.7 mW         97.8 mW
Cells added, removed, resized          --              --              72, 2, 31
Moved share of placed cells            --              --              0.04%
=====================================  ==============  ==============  ==============

Own checks
----------

Every own check passes on the base and on the ECO revision. The following
table gives their results.

=================  ===============================================  ===============================================
Check              Base                                             ECO revision
=================  ===============================================  ===============================================
scan-sim           16 of 16 flat, 2 of 2 partition, 16 of 16 top    16 of 16 flat, 2 of 2 partition, 16 of 16 top
reset-sim          20 of 20 control bits known                      20 of 20 control bits known
flat-timing        setup +0.070 ns, hold +0.142 ns                  setup +0.074 ns, hold +0.144 ns
flat-clock         clk 2.995 ns, apb_pclk 2.214 ns                  clk 3.000 ns, apb_pclk 2.219 ns
idle-power         1.99%                                            2.00%
ir-total           VDD 0.046%, VSS 0.051%                           VDD 0.046%, VSS 0.051%
utilization        44.04%                                           44.04%
gated-flat         99.7% (7,533 of 7,552)                           99.7% (7,543 of 7,564)
arb-check          --                                               200,000 cycles, 3 of 3 faults caught
=================  ===============================================  ===============================================

Run time
--------

The partition reached sign-off in 19 minutes, the top's detailed route took
27 minutes and the top's sign-off 18 minutes at 12 threads, so the base was
signed off 84 minutes after the start. The ECO round took 22 minutes, its
sign-off 20 minutes. The own checks now run side by side (commit 402e59d),
the base's beside the ECO round and the ECO revision's database checks beside
its sign-off. R017's base took about four hours on an earlier machine of the
same kind, with the same thread count for the design steps, so most of the
gain is the machine's.

What was not run
----------------

The rtl check again notes that 74 of 13,979 compare points rest on 20,000
random cycles, not a proof. The sign-off's mutation check left three
survivors in the partition (31, 101 and 103); the two survivors of the top
in earlier runs are now proved equivalent by the check itself.

Partition checks after the run
------------------------------

After this run the partition's configuration gained an extra bench: the top
bench with DPM_PARTITION_CHECKS defined and the core_reset run alone, which
checks stall, idle and lane_req_valid of both channels a tenth of a period
after the synchronized core reset falls. ``signoff run
signoff/dpm_chan.toml -j 10`` on this run's build then gave SIGNOFF PASS with
28 checks. Survivor 103 (stall never reset) is now caught::

    ERROR at 189005.1 ns: channel stall not cleared by the core reset
    103,control,caught,dpm_tb.test=core_reset,rtl/dpm_chan.sv:221: stall is never reset

Survivors 31 (u_rx.stage_valid never reset) and 101 (the ring's busy term
stuck at 1) remain. The catch of 103 rests on the core_reset run's traffic,
which happens to hold stall high when the reset asserts, and an extra bench
does not count at a release. The top's configuration and bench runs are
unchanged, so its sign-off in this run stands.
