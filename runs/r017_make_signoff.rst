R017: make signoff from a clean clone through the base revision
===============================================================

``make signoff`` (THREADS=8) was started in a clean clone of commit 1370125.
The partition, the top, the top's repair round, the sign-off of both levels
and the base's own checks ran inside that one command. The repair round
stopped on the same pin without access as in R015::

    [ERROR DRT-1231] Pin u_host/g_lane\[1\].u_lane/chan_done\[4\]$_DFF_PN0_/RESET_B does not have access point
    route: u_host/g_lane\[1\].u_lane/chan_done\[4\]$_DFF_PN0_/RESET_B has no access point; written to .../closure/no_access_pins.txt

make ran the round again with that pin's net among the nets routed again,
and the second run routed clean (51 cells new or changed, 123 nets routed
again). The run then went on to the ECO stage with the ECO scripts of
1370125, which R016 had judged. That stage was stopped in its first detailed
route, because those scripts had been replaced (commit 5be31fa); the ECO
revision of the new scripts is R018, on this same base.

The partition's routed database, the top's routed database and the repair
round's result are identical to R015's, as the following table shows.

====================================  ================================  ================================
File (MD5)                            R015                              R017
====================================  ================================  ================================
dpm_chan base 6_final.def             5ba2de49cfe83840d206dc4bb0222215  5ba2de49cfe83840d206dc4bb0222215
dpm base 6_final.def                  d69e12ea3d715fb99cd9931409896d74  d69e12ea3d715fb99cd9931409896d74
dpm closure 6_final.def               98236a9415d937386ae54cd7c5e9b7b7  98236a9415d937386ae54cd7c5e9b7b7
dpm closure 6_final.v                 e58554623b5dbc2845f9868da06cac0c  e58554623b5dbc2845f9868da06cac0c
====================================  ================================  ================================

Sign-off
--------

Both levels give SIGNOFF PASS, with R015's figures::

    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition has +0.221 ns of setup, +0.169 ns of hold and 97,510 um2 of
cells. The top has +0.096 ns of setup (the output seq0_part_lba[11]), +0.137 ns
of hold, 312,905 um2 of cells and 97.7 mW. DRC has 0 markers, LVS is clean and
no net breaks the antenna rule.

Own checks
----------

make signoff ran the own checks after the top's sign-off. The following
table gives their results.

=================  =====================================================================  ======
Check              Result                                                                 Status
=================  =====================================================================  ======
scan-sim           16 of 16 chains flat, 2 of 2 in the partition, 16 of 16 at the top      PASS
reset-sim          20 control output bits known after reset                               PASS
flat-timing        func setup at ss_100C_1v60 +0.070 ns; hold +0.142 ns at ff_n40C_1v95;  PASS
                   every path between the levels meets in both modes
flat-clock         clk 2.995 ns, apb_pclk 2.214 ns, SRAM offset 0.080 ns                  PASS
idle-power         1.99%                                                                  PASS
ir-total           VDD 0.046%, VSS 0.051%                                                 PASS
utilization        44.04%                                                                 PASS
gated-flat         99.7% (7,533 of 7,552)                                                 PASS
=================  =====================================================================  ======

Run time
--------

The partition reached sign-off in 46 minutes, while the top was synthesised
and placed. The top's detailed route took 68 minutes, the repair round's two
runs 13 minutes after its slack check, the top's sign-off 49 minutes and the
own checks 25 minutes: about four hours from the start to the end of the base. The
ECO stage of R018 took 66 minutes for the round at 7 threads, 6 for the
views and the GDS, 50 for sign-off and 32 for the own checks, so a whole
make signoff with the ECO revision takes over six hours. make signoff now runs
the base's own checks while the ECO revision is built (commit 70cbf89).

What was not run
----------------

The ECO stage of this run was stopped, as said above, so this run is not
a sign-off of the ECO revision. make signoff printed each level's verdict from
the command's exit status, which does not tell SIGNOFF OPEN from SIGNOFF PASS;
since commit 0948d5a it reads the last SIGNOFF line of each log.
