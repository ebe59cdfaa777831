R029: partition pin stubs, both levels laid out again
=====================================================

R029 lays out both levels and the ECO revision again after the change to the
partition's ports: each port's buffer now sits beside its pin, and the
partition's abstract states each pin's remaining stub of partition metal in
its antenna areas (*Dual-Actuator Data Path Manager: Specification*, section
10.3). Every level gives SIGNOFF PASS with --record. One own check fails on
both revisions: the hold budget of channel 1's scan_in[0] is missed by 7 ps
on the base and 5 ps on the ECO revision (see Budget check). R029 is not a
release run. It was made by ``make signoff THREADS=8`` with an empty HOME in
the project's working checkout at commit 4dd9e6e, after the partition had
been built to GDS by ``make chan-finish`` from the same files.

.. image:: images/r029_eco_final.png
   :width: 400

The layout is R029's ECO revision.

Cause and fix
-------------

The GDS of R028's base and ECO revision broke the met3 antenna rule on the
net into u_chan1/lane_rdata[23]: a side-area ratio of 6355 against 5738,
measured on the GDS with the metal and gates inside the partition. The top's
check_antennas reads a partition copy only through its abstract. The
abstract's pins stated the gate and diffusion areas of the partition's cells
on each pin's net, but none of the partition's own metal on that net, which
in the GDS belongs to the top's net. In R028's partition, hold repair had put
a delay cell (hold1027) on the port net, 67 um from the pin, with an antenna
diode beside it; the net carried 89.5 um2 of met3 side area inside the
partition, about 710 of the ratio over the cell's 0.126 um2 of gate. Port
buffers lay up to 148 um from their pins, and 206 of 231 ports were further
than 20 um.

- flow/dpm_chan/pin_cells.tcl (POST_GLOBAL_PLACE_TCL) puts each signal port's
  buffer beside its pin after global placement and makes the port's net
  dont_touch, so that no later repair puts a cell between pin and buffer.
- flow/scripts/pin_stubs.py measures each port's stub on each layer (side
  area from the routed wire and the technology LEF's thicknesses, or an
  estimate from the distance before routing) and fails on a port with another
  cell than diodes on its net, or with its cell or wire over 50 um. It runs
  in the target that writes the partition's views, so a failing partition
  stops make signoff; its fault test runs in ``make test``.
- flow/scripts/pin_antenna.py --stubs: an input states its cells' gate area
  less the stub's side area over the lowest ratio that the rule allows on a
  net that a cell drives (2710.24, at the kit's smallest cell output
  diffusion of 0.2756 um2); an output states the diffusion at which the rule
  allows its drivers' ratio less the stub's side area over the smallest cell
  gate area (0.126 um2). A top net that the top's repair keeps under the
  ratio then stays under it with the stub. The hand-off's partition LEF is
  made the same way.
- The partition's setup repair aims 0.25 ns above the limit. With the port
  buffers at their pins, the first partition built for this run failed its
  sign-off by 6 ps (lane_gnt into u_ring's lane_req_wdata enables), a path
  that sign-off's extraction read 0.216 ns slower than the flow's final
  report. That partition was rebuilt from its clock tree on.

In R029's partition the farthest port cell lies 38.9 um from its pin
(ring_chan_done[11]) and the longest stub is 37.4 um; lane_rdata[23] carries
26.9 um2 of met3 side area, and its pin states 0.2031 um2 of gate (its
buffer's 0.213 less 0.0099). On R029's repaired base top the net into
u_chan1/lane_rdata[23] (net8075) reads a met3 side-area ratio of 49.2 against
3478 in ``check_antennas -verbose``.

``flow/scripts/pin_antenna_cover.py`` counts the nets on which the stated
areas would not cover the stub: a top net into a partition input without any
cell's diffusion, and a partition output that loads only macro pins. On
R029's repaired base top it finds none of the 462 nets at the two copies; with
a copy of the cell LEF stripped of its diffusion areas it fails with 226.

Sign-off is not shown the stubs in the GDS: its antenna check reads the
partition through its abstract, as the top's flow does. No check of the
project measures the antenna ratios on the merged GDS.

Steps
-----

============================================  ========  ==============  ==================================
Step                                          Commit    Ended           Note
============================================  ========  ==============  ==================================
Partition to GDS (make chan-finish)           0a38fb6   13:40           port buffers beside their pins
Partition sign-off (in make signoff)          f5067ca   14:05           setup -0.006 ns; run stopped
Partition from the clock tree to GDS          4dd9e6e   14:26           setup margin 0.25 ns
make signoff THREADS=8, empty HOME            4dd9e6e   17:33           every level SIGNOFF PASS;
                                                                        budget-check fails on both
make eco-margins                              4dd9e6e   17:35
============================================  ========  ==============  ==================================

The first partition was built from the files of 0a38fb6 (committed just
after, with the stub limits and the specification's text), its placement
stages stand, and its clock tree to GDS ran again at 4dd9e6e, whose only flow
change is the setup margin; between 0a38fb6 and f5067ca only pin_stubs.py's
line for the clock port changed, which pin_antenna.py needed. make signoff ran as one command from 14:30 to 17:33 and
exited 1, because the base's own checks failed (budget-check); every other
step of its recipe ran to its end.

The DEF MD5s of the results are given in the following table.

=======================  ================================
Result                   MD5 in R029
=======================  ================================
partition DEF            8e8a041ea43df09d221d52c5d4e97d41
top flow's DEF           08553086b64a8f19c7f367bf5bf2b68a
repaired top DEF (base)  259c6fbc2e4bc854d04a18ff75bcba95
ECO A DEF                e631a0b1ed3de10d1c0d6de47b07b7e9
ECO revision DEF         02d5b6d19eaaf7a4cdf4f90f7ed85280
=======================  ================================

Sign-off
--------

The recorded runs give::

    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL dpm_eco_a (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults
    SIGNOFF PASS dpm_eco: 31 passed; not applicable: rebuilt, faults, record

The release bars and ``make handoff`` were not run. The partition's mutant
draw has no survivor; the top's has 20, 92 and 105, as in R028. The rtl check
leaves 76 of 13,940 compare points of the top (76 of 13,958 in ECO A, 74 of
13,975 in the ECO revision) to 20,000 random cycles.

Targets
-------

======================================  =========================  ===========================  ===========================  ==============================
Target                                  Limit                      Base                         ECO revision                 Source
======================================  =========================  ===========================  ===========================  ==============================
Sustained host rate, dual read          at least 0.95 beat/cycle   0.9989                       0.9989                       bench, test=workload
Mid-sector formatter stalls             none                       0                            0                            bench, test=workload
Size at synthesis                       about 36,000 cells         22,861 top, 8,546 a copy,    22,950 top, 8,546 a copy     sign-off size
                                                                   39,953 in all
Die                                     at most 6,240,000 um2      6,236,570 um2                6,236,570 um2                sign-off figures
Starting utilization                    44%                        44.05%                       44.05%                       utilization
Flops behind clock gates                at least 90%               99.75%                       99.72%                       gated-flat
Setup, ss_100C_1v60, sign-off           met                        partition +0.211 ns, top     +0.106 ns                    sign-off slack
                                                                   +0.122 ns
Setup, flat                             met                        +0.121 ns                    +0.106 ns                    flat-timing
Hold, sign-off                          met                        partition +0.053 ns, top     +0.126 ns                    sign-off slack
                                                                   +0.132 ns
Hold, flat                              met                        +0.147 ns                    +0.140 ns                    flat-timing
Clock insertion, flat, ss               at most 3.5 ns             clk 3.031, apb_pclk 2.031    clk 3.044, apb_pclk 2.032    flat-clock
SRAM read data hold, flat               met at ss and ff           +4.134 ns at ss, +0.784 ns   +4.133 ns at ss, +0.783 ns   flat-clock
                                                                   at ff                        at ff
Routing congestion                      no overflow, channels      0 at 14.71% of the tracks,   --                           global route, channel_tracks.py
                                        at most 60%                channels at most 25.8%
Idle over full-load power               at most 15%                1.97%                        1.99%                        idle-power
Static IR drop, both levels added       2.5% a rail                VDD 0.224%, VSS 0.231%       VDD 0.224%, VSS 0.231%       ir-total
DRC, LVS, antennas                      clean                      clean, both levels           clean                        sign-off
Scan shift                              every chain                16/16 flat, 2/2 partition,   16/16 flat, 2/2 partition,   scan-sim
                                                                   16/16 top                    16/16 top
Control outputs after reset             none unknown               20 of 20 known               20 of 20 known               reset-sim
Macros, partitions, pins                as placed                  held                         held                         macros-final
Partition budgets                       every pin kept             hold missed at               hold missed at               budget-check
                                                                   u_chan1/scan_in[0] by 7 ps   u_chan1/scan_in[0] by 5 ps
Power, test=workload at tt              --                         partition 6.38 mW, top       97.80 mW                     sign-off power
                                                                   97.71 mW
Cell area                               --                         partition 97,604 um2, top    311,100 um2                  sign-off figures
                                                                   309,629 um2
======================================  =========================  ===========================  ===========================  ==============================

Before its repair round the top's sign-off slack was -0.056 ns; the round
brought it to +0.122 ns. The worst path is now cmd_valid into the tracker's
clock gate (+0.121 ns flat); R028's worst path, host_wr_valid into host lane
0's clock gate, is no longer the worst. Six APB cells lie inside channel
blockages on the base and 14 on the ECO revision (macros-final lists them).

ECO A adds 50 cells, resizes 26 and moves 8 of 76,553 (the round's log;
sign-off's goals: 0.026% moved), and ECO B adds 21, removes 2 and moves none.
``make eco-margins`` on the ECO revision gives::

    through the ECO's logic            +0.436 ns  u_chan1/u_rx/u_words/count[2]$_DFFE_PN0P_/Q to g_bank[7].u_bank/input_wdata[11]$_DFFE_PP_/D
    from the ECO's registers           +1.401 ns  u_arb/priority_count[5]$_DFFE_PN0P_/Q to g_bank[7].u_bank/input_wdata[11]$_DFFE_PP_/D
    to the ECO's registers             +0.588 ns  u_apb/bridge_addr[1]$_DFFE_PP_/Q to u_regs/overrun[1]$_DFF_PN0_/D
    into u_chan0's input pins          +0.728 ns  seq0_stat_valid to u_chan0/u_ring_icg/u_cell/GATE
    into u_chan1's input pins          +0.740 ns  u_host/g_lane[1].u_lane/lane_req_bank[2]$_DFFE_PP_/Q to u_chan1/u_ring/lane_req_wdata[31]$_DFFE_PP_/DE
    whole design                       +0.106 ns  cmd_valid to u_track/u_icg/u_cell/GATE

Every ECO path has more than the base's worst flat path (+0.121 ns).

Budget check
------------

``make budget-check`` gives, on the base::

    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.215 ns at u_chan0/stat_valid
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 1.155 ns at u_chan1/rst_n
    BUDGET CHECK FAIL: 1 pins over budget, 0 not judged, func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst -0.007 ns at u_chan1/scan_in[0]
    BUDGET CHECK FAIL: 1 pins over budget, 0 not judged, shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst -0.007 ns at u_chan1/scan_in[0]

    FAIL   -0.007  u_chan1/scan_in[0]           in    0.100     0.218     0.211 fall input112/X         scan_in[2] -> u_chan1/u_rx/u_words/storage[0][3]$_DFFE_PP_/SCD

and on the ECO revision the same, with func setup worst 0.046 ns at
u_chan1/lane_req_bank[2] and the hold of u_chan1/scan_in[0] missed by 5 ps.
The top delivers scan_in[2] to channel 1's scan_in[0] 7 ps earlier than the
partition's 0.100 ns hold budget allows; the next pins are u_chan1/scan_in[1]
(+0.008 ns) and u_chan0/scan_in[1] (+0.018 ns). Flat hold passes (+0.147 ns
at ff on the base, +0.140 ns on the ECO revision), so the miss is against the
partition's port budget, not a hold failure of the flat design. R028 kept the
scan_in[1] budget by 1 ps; the top's repair does not time the hold budgets
(its fast view is the partition's own timing), and nothing in R029 adds the
7 ps. Not repaired.

``make view-compare`` finds the partition's views at most 15 ps optimistic in
setup (u_chan0/lane_req_wdata[0]) and 22 ps in hold (u_chan1/tx_data[29],
four pins over 20 ps) on the base, and 16 and 21 ps on the ECO revision.

Not run
-------

- The release bars and the hand-off views.
- KLayout's density rules.
- An antenna check on the merged GDS with the metal and gates inside the
  partition (see Cause and fix).
