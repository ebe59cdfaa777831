R010: top level to GDS and its first full sign-off
==================================================

The top was built from synthesis against the routed partition's views (R009,
written with flow/scripts/write_views.tcl), with the clock structure of
flow/dpm/clock_trunk.tcl and clock_balance.tcl, to GDS with both partitions and
the eight SRAMs merged. Sources: commit 6ec8b76. Two steps were run by hand in
the same form as the flow now runs them: the channel clearance after global
placement (4 APB cells moved, now POST_GLOBAL_PLACE_TCL) and the GDS stream
without the stock finish target (commit d5ba576, which also merges the
partition's GDS).

.. image:: images/r010_top_routed.png
   :width: 400

Clock tree and routing
----------------------

.. image:: images/r010_top_clock_tree.png
   :width: 400

The logic gathers in the central band between the two partitions, with the
SRAM rows north and south of it; after the tree the die held 26,774 top-level
cells.

The tree builder built only the leaf clusters below the gates; the scripts did
the rest. At ss_100C_1v60 with placement parasitics the partitions' clock pins
were reached at 1.72 ns and the top's registers at 2.88 to 3.16 ns. After the
post-tree repair (104 hold buffers) setup met the 0.05 ns margin::

    clock_balance: partition register mean 2.965 ns
    clock_balance: round 5, 0 groups early, least deficit -0.112 ns
        final | ... |    0.080 | ... |  0 | u_split/u_icg/u_cell/GATE

Global routing had no overflow, 15.2% of the tracks in use and at most 26.4% in
a channel between banks (channel_tracks.py); after its repair setup was +0.043
ns and hold +0.152 ns. Global routing's antenna repair found 997 violations
and took five rounds (1,032 jumpers, 2,678 diodes). Detailed routing converged
in six passes; three more antenna rounds after it (156 diodes, for 27, 10 and 3
nets) each cost a reroute, and the last check found none::

    pass   1      2      3      4     5   6
    count  29213  16645  15635  1366  21  0

The flow's final report gave setup +0.26 ns and no negative slack. The run took
24 minutes to place, 5 for the tree, 6 for global routing and 62 for detailed
routing on 8 threads.

Sign-off
--------

``signoff run signoff/dpm.toml --record`` on the routed top, both modes at the
three corners:

24 checks passed, DRC among them (236 rules, no marker; density not checked),
equiv, rtl, crossings of the bridge, bench and gate-level simulation, coverage,
mutants, routing, antenna, grid, IR drop and power. Six failed::

    FAIL  slack        setup/func/ss_100C_1v60: -2.0917 ns, scan_in[1] to
                       u_chan0/scan_in[1]; 5 of 12858 endpoints miss
                       output_setup/func/ss_100C_1v60: -1.9446 ns,
                       g_bank[1].u_bank/input_wdata[4] to scan_out[14]
    FAIL  electrical   slew/func/ss_100C_1v60: 38 pins over; worst
                       u_rst_sync/_4_/A 3.155 ns (at most 1.5)
                       capacitance/func/ss_100C_1v60: 5 pins over; worst
                       output712/X 371.9 fF (at most 353.4)
    FAIL  clocks       slew/func/tt_025C_1v80: 278.8 ps (at most 150),
                       u_apb/apb_prdata[11]/CLK; 212 of 4264 pins over
    FAIL  crossings    other/u_apb.ready: matches no crossing
    ERROR lvs          inside/dpm_chan: nothing shows that this macro is clean
    FAIL  levels       dpm_chan: no run of its own has judged this GDS
    SIGNOFF FAIL dpm (not signed off): 24 passed; failed: crossings, lvs, slack,
    clocks, electrical, levels

The main figures are listed in the following table (runs/signoff.csv holds the
recorded ones).

==================================  ==========================================
Figure                              R010
==================================  ==========================================
Setup slack, ss_100C_1v60           -2.092 ns (scan ports only)
Hold slack                          +0.137 ns
Clock latency, top registers, mean  2.786 ns; skew 0.363 ns
Power, workload at tt_025C_1v80     83.7 mW (SRAMs at 6 mW each)
Static IR drop, worst rail          0.040% (VSS), 0.038% (VDD)
Cell area                           290,385 um2 (top level)
Utilization of the core             48.4%
Die                                 3092.8 x 2016.5 um (6,236,569 um2)
Core                                3072.3 x 1993.8 um (6,125,509 um2)
Cells, top synthesis                23,054 (21,928 logic, 4,292 registers)
Run time                            45 minutes on 6 threads, DRC 45 of them
==================================  ==========================================

levels and lvs failed because the run was made in a separate checkout of
commit 6ec8b76, where the partition's own report had been copied rather than
made. A run of the partition there (SIGNOFF PASS, 28 checks) and then ``--only
levels,lvs`` of the top settled both for this layout::

    PASS  lvs          11 of 11 items passed
            note: black boxes, not checked inside: dpm_chan (passed in
            .../signoff/dpm_chan/report.json)
    PASS  levels       1 of 1 items passed

crossings failed only on its stale entry: with the entry removed (commit
48c27cb), ``--only crossings`` on this layout passes its 7 items. These three
therefore stand in no pending row; the next full run judges them again.

Own checks
----------

The project's own checks ran on the R010 netlists, databases and parasitics:

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
scan-sim                 PASS: 2 of 2 chains (822 flops each) in the partition,
                         16 of 16 at the top and flat (382 flops, 62 on chain 15)
reset-sim                PASS: 20 control output bits known from 100 ns on
flat-clock               PASS: clk at 2.64 to 3.02 ns (mean 2.81 ns), partitions
                         2.66 to 2.89 ns, SRAM clock pins 2.72 to 2.84 ns; apb_pclk
                         at 3.06 ns; limit 3.5 ns
flat-timing              FAIL: func setup at ss_100C_1v60 -2.374 ns on scan_in[1]
                         into u_chan0; shift mode and the fast corner pass, hold
                         +0.137 ns flat; every path between the levels passes
                         (worst setup +1.10 ns top to partitions, hold +0.94 ns
                         partitions to top)
idle-power               PASS: idle 0.799 mW over full load 42.6 mW, 1.88%
                         (standard cells, tt_025C_1v80, 99.3% of pins annotated)
ir-total                 PASS: VDD 0.037% + 0.008% = 0.046%, VSS 0.040% + 0.012% =
                         0.052% (limit 2.5%)
utilization              PASS: 44.05% (floorplan, target 44% within 1 point)
gated-flat               PASS: 99.75% (7,533 of 7,552 flip-flops)
=======================  ==========================================================

Each ran its fault test as well, and each fault test passed.

Findings and fixes
------------------

The func-mode setup misses are all on scan ports: scan_in[0..2] into the
partitions' chains (-2.09 ns) and chain ends into scan_out[8] and [14] (-1.94
ns). The constraints' flow mode had given every test port 0 ns, so the flow
never saw the 10 ns that the specification gives them in func mode. From commit
48c27cb the flow mode keeps 10 ns on scan_in and scan_out and only scan_en and
test_mode stay free. A tree run on R010's placement with that change repaired
the chain ends but left scan_in[1] into u_chan0 at -1.08 ns: the partition's own
budget for scan_in leaves 4.5 ns outside it, less than the 10 ns that the top
gives its scan ports, so the partition's scan port budgets must be derived again
and the partition rebuilt. The crossing entry for u_apb.ready to scan_out matched
nothing once chain 15's ports were timed on apb_pclk, and was removed in the same
commit.

The slew misses are on one net: test_mode drives the bypass muxes of the
three reset synchronizers, about 1 mm apart, from its pin with no buffer. Case
analysis holds it constant in every mode, and the flow's repair leaves such
nets alone. The APB clock's slew miss is on the tree that the tree builder
built below the APB gate, which the scripts do not rebuild yet. Both are open
in signoff/pending, as are the capacitance misses on a few port and SRAM output
nets.

The bench then found a design fault, fixed at commit bc34d70 and so not in this
run: a sequencer could take a part while its channel's part queue was full, and
a part that failed before moving any data returned its status before the channel
held it. Every later status on that channel landed one part off. The sequencer
is now offered a part only once the channel has taken it. A build with the fix
(R011) was placed and routed globally with no overflow and +0.057 ns of setup,
then stopped, since the constraint fixes above call for a new build.

The IR figures take every met5 strap of the top as an ideal supply pin, as a
block fed by the chip's grid from above would be; no bump or pad plan exists to
give sign-off real sources, so they are a lower bound.
