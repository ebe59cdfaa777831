R016: the ECO revision on the signed-off top
============================================

ECO A (channel priority at the bank arbiter) and then ECO B (overrun flags in
CHAN_STATUS) were made on R014's signed-off top with ``make eco`` and judged
with ``signoff run signoff/dpm_eco.toml -j 4 --record``, in a clone that took
R014's partition, routed top and sign-off results as its base. The scripts are
those of commit d89d9df; the trials before it are listed below. The
ECO revision on R015's base was built too with ``make eco`` (69 cells added,
2 removed, 0 of 77,550 moved), but its five diode rounds left two nets over
the antenna ratio (one of them ECO A's count logic), and it was not signed off.

.. image:: images/r016_eco_final.png
   :width: 400

Netlist and placement
---------------------

eco_round.tcl removed the filler cells, ran eco/eco_a.tcl and eco/eco_b.tcl,
stitched each new flop into the chain after its reference flop, placed the new
cells with every base cell locked, and routed the nets that changed::

    eco_a: 4 arbiter loads of lane 2's request moved behind its hold
    eco_a: 1 arbiter loads of lane 3's request moved behind its hold
    eco: u_regs/_278__96 (sky130_fd_sc_hd__conb_1) drives nothing and is removed
    eco: u_regs/_279__97 (sky130_fd_sc_hd__conb_1) drives nothing and is removed
    eco: 6 flops join the chain after u_arb/first_lane\[0\]$_DFFE_PN0P_
    eco: 69 cells added, 2 removed, 0 of 77360 moved
    eco: 128 nets to route, and 37 trunk nets

The first detailed route left 14 nets over the antenna ratio, and five rounds
of diodes brought them to 0.

Sign-off
--------

SIGNOFF FAIL with 29 checks passing. Equivalence with the synthesised ECO
RTL, the bench on the ECO RTL (with the bench patch), gate-level simulation,
coverage (99.5% of lines, 99.1% of branches), mutants, crossings, the
frozen-design check (ports, pins, pin order and outline), placement, routing,
parasitics, antennas, power, IR drop, DRC (0 markers) and LVS pass, and so do
the goals on cells added and moved (69 added, 2 removed, 0 resized, 0 moved,
503 nets routed again). Hold is +0.150 ns, cell area 315,739 um2 and power
98.3 mW. Two checks fail::

    fail setup/func/ss_100C_1v60: -0.80682 ns (at least 0),
         u_host/g_lane[1].u_lane/lane_req_bank[2]$_DFFE_PP_/Q to u_host/g_lane[1].u_lane/write_head[1]$_DFFE_PN0P_/D;
         3 of 12886 endpoints miss, by 1.664 ns in all
    fail slew/func/ss_100C_1v60: 2 pins over; worst u_regs/eco_address_mid/Y 1.745 ns (at most 1.496)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_regs/eco_address_mid/Y 80.01 fF (at most 65.01)

The setup path is the host lane's bank register, through the repeaters of the
base into ECO A's hold (xnor2_2 0.49 ns, nand4_4 0.21 ns, and3_4 0.48 ns), the
arbiter and back to the lane's write pointer. In the base it had 0.44 ns to
spare. Besides the three stages, the hold's twelve compare inputs load the
lane's bank repeater (u_arb/place8370, buf_4), whose delay rose from 0.53 to
0.93 ns. ECO B's address decode puts one nor4 on a 0.5 mm net.

Own checks
----------

``make eco-checks`` ran the own checks on the ECO revision, as the following
table gives.

=================  =====================================================================  ======
Check              Result                                                                 Status
=================  =====================================================================  ======
scan-sim           16 of 16 chains flat and at the top, 2 of 2 in the partition, with     PASS
                   the 12 new flops in their chains
reset-sim          20 control output bits known after reset                               PASS
flat-timing        func setup at ss_100C_1v60 -0.916 ns (TNS -35.9 ns), host lane 1's     FAIL
                   bank register through the hold and the arbiter's grant into u_chan1;
                   hold and every other mode and corner meet
flat-clock         clk 3.138 ns, apb_pclk 2.078 ns                                        PASS
idle-power         1.98%                                                                  PASS
ir-total           VDD 0.047%, VSS 0.049%                                                 PASS
utilization        44.04%                                                                 PASS
gated-flat         99.72%                                                                 PASS
arb-check          200,000 cycles against the reference model, 3 of 3 faults caught       PASS
=================  =====================================================================  ======

Flat timing shows the same cause as sign-off's slack check, where the grant
enters the partition too late for its inbound word count as well.

Trials
------

The following table lists the forms of ECO A's hold that were judged, each at
sign-off's slack check.

=====  ==========================================================  ==============
Trial  Form                                                        Setup
=====  ==========================================================  ==============
1      compare cells between the host lane and the arbiter, on     -9.70 ns
       the lane register's own output (stale database, first run)
2      each lane's hold beside its arbiter loads, the channel's    -0.81 ns
       request through four one-drive stages
3      three stages at drive 4 and 2, urgent state precomputed     -0.807 ns
       from the level bits, flops beside their reference flops
=====  ==========================================================  ==============

Trial 1 also found two trunk nets without parasitics, which the round now
routes again whole, and the second trial 12 clock pins of the read data
flops' leaf over the 150 ps clock slew limit, which placing each new flop
beside its reference flop cleared. A repair with margin ahead of detailed
routing put in 430 diodes and legalised every cell, and was taken out.

Next steps
----------

ECO A stays open with -0.807 ns. The next forms to try are sizing the base
cells after the hold (u_arb's nand3_1, nor2_1 and nand2_1 stages, and the host
lane's nand2_1 after its grant, 2.3 ns of the path), and a buffer ahead of the
hold's compare inputs so that the lane's bank repeater keeps its base load.
ECO B's decode needs a buffer on its 0.5 mm net.
