R018: the ECO revision signed off on R017's base
================================================

``make eco THREADS=7`` ran ECO A and ECO B with the scripts of commit 5be31fa
on the base that R015 and R017 built (identical files, see R017), and
``signoff run signoff/dpm_eco.toml -j 7 --record`` judged the result with an
empty pending list. ``make eco-checks`` then ran the own checks on it.

.. image:: images/r018_eco_final.png
   :width: 400

The round sized 20 cells on the ECO's paths before routing and 13 more after
extracting the routed wires (+0.018 ns there before, +0.127 ns after). Diodes
took the antenna misses from 15 nets to 2 in three rounds, and a buffer beside
each of three pins cleared the rest::

    eco: 69 cells added, 2 removed, 33 resized, 13 of 77550 moved

Sign-off gave SIGNOFF PASS with 31 checks passing. The following table
compares it with R016.

=====================================  ==============  ==============
Figure                                 R016            R018
=====================================  ==============  ==============
Setup, ss_100C_1v60 (worst endpoint)   -0.807 ns       +0.098 ns
Worst path through ECO A's hold        -0.807 ns       +0.459 ns
Hold, ff_n40C_1v95                     +0.150 ns       +0.139 ns
Cells added, removed, resized          69, 2, 0        72, 2, 31
Moved share of placed cells            0%              0.04%
Cell area                              315,739 um2     314,387 um2
Power, test=workload                   98.3 mW         97.8 mW
Slew and capacitance misses            2 pins          0
=====================================  ==============  ==============

Every own check passes on the ECO revision: scan shift 16 of 16 chains, reset
20 of 20 bits known, flat setup +0.074 ns and hold +0.144 ns (top to
partitions +0.417 ns), clk insertion 3.000 ns, idle power 2.00%, IR VDD
0.046% and VSS 0.051%, utilization 44.04%, gated flops 99.7%, arbiter unit
check.

What was not run
----------------

The ECO stage did not run inside one make signoff: R017's was stopped, and
this run used the same commands on the same base in another clone. The
round ran at 7 threads, make signoff runs it at 8. The rtl check notes that 74
of 13,979 compare points rest on random simulation, not a proof (as in R016
and the base).
