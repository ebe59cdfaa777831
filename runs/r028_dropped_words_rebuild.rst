R028: dropped formatter words, both levels laid out again
=========================================================

R028 lays out both levels and the ECO revision again after the change to the
channel's inbound path, which drops a formatter word taken while the channel
holds no read part (*Dual-Actuator Data Path Manager: Interface*, sections 6
and 9). It also carries the supply check after the top's power grid and the
SRAM read data hold in the flat clock check. Every level gives SIGNOFF PASS
with --record and every own check passes on both revisions. R028 is not a
release run: it was made step by step in a clean clone at /work/r028 at
THREADS=8 with an empty HOME, as described below.

.. image:: images/r028_eco_final.png
   :width: 400

The layout is R028's ECO revision.

Cause and fix
-------------

The inbound path took every word while its ready register was set, framed
it and pushed it into the inbound FIFO, whether or not the channel held a
read part. A core reset does not reach the formatters, so the rest of a
sector that the reset cut was taken after the reset, stayed at the head of
the FIFO and became word 0 of the next read part. Every later read of that
channel was one word late and failed its CRC, CHAN_STATUS kept a level of 1,
and a self-test start was refused until the next core reset.

The ring now counts its queued and active read parts, and the inbound path
keeps a word only while that count is not zero (rtl/dpm_chan_ring.sv,
rtl/dpm_chan_rx.sv). rx_ready is unchanged, so the formatter's handshake and
the reset outcome of chk_rx_ready stay as they were. The core reset run of
the bench now ends with three cases on each channel: one word after the
reset, the rest of the cut sector up to its CRC word, and stray words after
a completed read with no reset. Each is followed by a checked two-sector read,
CHAN_STATUS and STATUS at their idle values and a self-test that runs. On the
design before the change the cases fail as reported (beat 0 one word late,
CHAN_STATUS 0x0000_0001, STATUS 0x0000_1700, MBIST_STATUS 0x0000_0008).

The channel's ports are unchanged, so the partition's budgets and pin
positions stay; its netlist changed, so both levels were laid out again.

Steps
-----

The run's steps are given in the following table, each with the commit that
the clone held. The partition's and the top's flows, the repair round and the
base's own checks read files that equal those of commit 312d96a, the last
commit that the run reads. The ECO steps before 312d96a were superseded by
its own, which give the ECO figures of this record.

============================================  ========  ==============  ==================================
Step                                          Commit    Ended           Note
============================================  ========  ==============  ==================================
Partition to GDS (make chan-finish)           e8ef79f   17:29:55        18 min
Partition sign-off, views, top flow to GDS,   7af3326   18:56           make signoff; the top to GDS in 55
repair round                                                            min, the repair round in 9
ECO A round                                   7af3326   stopped         no direct chain successor of
                                                                        u_arb/first_lane[0] (see below)
Partition sign-off and views again            b057070   19:14:24        steps of make signoff by hand
Top sign-off                                  b057070   19:38:10
ECO A and ECO B rounds                        b057070   19:51:05
Own checks of the base                        b057070   19:51:05        all pass
ECO A check (dpm_eco_a)                       b057070   19:55           SIGNOFF PARTIAL, 9 passed
ECO revision sign-off                         b057070   stopped         electrical failed (see below)
ECO B round again on ECO A's result           23c17a4   20:28:58
ECO revision sign-off                         23c17a4   20:56           SIGNOFF PASS, 31 checks
ECO revision's own checks                     23c17a4   20:59:04        scan-sim failed (see below)
Partition and top sign-off again, recorded    312d96a   21:39:56        see below
ECO A and ECO B rounds                        312d96a   21:52:44
ECO A check, ECO revision sign-off and own    312d96a   22:25:19        all pass
checks, ECO margins                                     
============================================  ========  ==============  ==================================

make signoff was started as one command at 17:51 and stopped at 19:00, when
ECO A's round ended on the chain error; the partition's and the top's flows
had finished, and the top's sign-off was running. Running make signoff again
would have rebuilt the top from synthesis, since its target writes the
partition's views again, so the remaining steps of its recipe ran by hand on
the same build (/var/cache/caryatid-dpm/lead/r028/stages.sh and stages2.sh
and stages3.sh at the time of the run). The repair round's database is the one
that the first make signoff made. The clone's runs/signoff.csv was reset to
its committed state by mistake after the first recorded runs, so the
partition's and the top's recorded sign-off ran again at 312d96a on the same
databases, beside the last ECO rounds, and gave the same verdicts and figures.
runs/signoff.csv in this commit is the clone's after the run, with the rows of
the recorded runs listed below.

The DEF MD5s of the results are given in the following table.

=======================  ================================
Result                   MD5 in R028
=======================  ================================
partition DEF            d77b1730660ce2988f6a71e4943f6c52
top flow's DEF           393e0fc2667a3bdbc85135750ba32b18
repaired top DEF (base)  45bfe732e8c61a0e8d0e94430fd50fc0
ECO A DEF                4a3ed4afed950e613ce2b19be1d7c064
ECO revision DEF         d02c3fd9115de80d6bf3df6cfc0684d9
=======================  ================================

Three faults of the ECO rounds
------------------------------

The rebuilt top's placement repair put a buffer (place8466) on the output of
u_arb/first_lane[0], ECO A's reference flop for its six new flops, so the
next flop of the chain hung on the buffer's output and the round stopped
with "eco: 0 chain successors". The rounds now look for the successor's
scan input through buffers and splice the new flops in on the net that fed
it (flow/scripts/eco_round.tcl); the log reads "the chain after
u_arb/first_lane[0] runs through buffers to net8465". Scan shift passes on
the ECO revision (scan-sim).

ECO B's read data nets of the overrun flags (bridge_rdata[16] and [17]) run
about 1.07 mm from u_regs to the APB half. On the rebuilt top the route of
bridge_rdata[17] took 20 antenna diodes, and with only its flop
(sedfxtp_4) to drive it the ECO revision's sign-off failed electrical::

    FAIL  electrical   17 of 19 items passed, 255 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst ANTENNA_3445/DIODE 1.51 ns (at most 1.5), ANTENNA_3443/DIODE 1.51 ns (at most 1.5)

ECO B now drives each of the two nets through a buf_4 repeater
(eco/eco_b.tcl), and round B ran again on ECO A's unchanged result. That ECO
revision passed sign-off (31 checks), but its scan shift check did not::

    scan_chains.ChainError: chain 10: \u_host/g_lane[0].u_lane/lane_req_valid$_DFFE_PN0P_ reaches 0 scan inputs

On the rebuilt top the chain runs from host lane 0's lane_req_valid through a
repair buffer to u_arb/first_lane[6], and that buffered net is also the lane's
request into the arbiter. ECO A moves every arbiter load of the request behind
its new hold (an and3), and it took the scan input along, so the chain passed
through logic in shift. Sign-off does not trace chains, and only scan-sim saw
it. ECO A now leaves scan inputs where the chain put them (eco/eco_a.tcl), and
both rounds ran again from the repaired top.

Sign-off
--------

The recorded runs give::

    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL dpm_eco_a (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults
    SIGNOFF PASS dpm_eco: 31 passed; not applicable: rebuilt, faults, record

The release bars were not run (R028 is no release). The partition's mutant
draw had no survivor. The top's had three: 92 and 105 (the tracker's
outstanding flag, as 93 and 106 in R027, whose proofs do not finish in time)
and 20, the self-test's quiet term with every channel taken as idle. Since
the change, a channel that is not idle holds a part or its data, and then
the tracker is not empty either, so no sequence was found in which the
channel term alone refuses a start; the earlier bench reached it with the
words that a core reset left in the FIFO.

Targets
-------

The figures of every target on both revisions are given in the following
table; each comes from R028's sign-off or own check named in the last column.

======================================  =========================  ===========================  ===========================  ==============================
Target                                  Limit                      Base                         ECO revision                 Source
======================================  =========================  ===========================  ===========================  ==============================
Sustained host rate, dual read          at least 0.95 beat/cycle   0.9989                       0.9989                       bench, test=workload
Mid-sector formatter stalls             none                       0                            0                            bench, test=workload
Size at synthesis                       about 36,000 cells         22,861 top, 8,546 a copy,    22,950 top, 8,546 a copy     sign-off size
                                                                   39,953 in all
Die                                     at most 6,240,000 um2      6,236,570 um2                6,236,570 um2                sign-off figures
Starting utilization                    44%                        44.05%                       44.05%                       utilization
Flops behind clock gates                at least 90%               99.7% (7,539 of 7,558)       99.7% (7,549 of 7,570)       gated-flat
Setup, ss_100C_1v60, sign-off           met                        partition +0.149 ns, top     +0.035 ns                    sign-off slack
                                                                   +0.053 ns
Setup, flat                             met                        +0.066 ns                    +0.048 ns                    flat-timing
Hold, sign-off                          met                        partition +0.057 ns, top     +0.112 ns                    sign-off slack
                                                                   +0.112 ns
Hold, flat                              met                        +0.120 ns                    +0.120 ns                    flat-timing
Clock insertion, flat, ss               at most 3.5 ns             clk 3.097, apb_pclk 1.887    clk 3.096, apb_pclk 1.944     flat-clock
SRAM read data hold, flat               met at ss and ff           +4.096 ns at ss, +0.773 ns   +4.095 ns at ss, +0.773 ns    flat-clock
                                                                   at ff
Routing congestion                      no overflow, channels      0 at 14.62% of the tracks,   --                           global route, channel-check
                                        at most 60%                channels at most 25.8%
Idle over full-load power               at most 15%                1.89%                        1.91%                        idle-power
Static IR drop, both levels added       2.5% a rail                VDD 0.224%, VSS 0.231%       VDD 0.224%, VSS 0.231%       ir-total
DRC, LVS, antennas                      clean                      clean, both levels           clean                        sign-off
Scan shift                              every chain                16/16 flat, 2/2 partition,   16/16 flat, 2/2 partition,    scan-sim
                                                                   16/16 top
Control outputs after reset             none unknown               20 of 20 known               20 of 20 known               reset-sim
Macros, partitions, pins                as placed                  held                         held                         macros-final
Partition budgets                       every pin kept             all 4 runs pass              all 4 runs pass              budget-check
Power, test=workload at tt              --                         partition 6.39 mW, top       98.11 mW                     sign-off power
                                                                   98.02 mW
Cell area                               --                         partition 97,707 um2, top    312,884 um2                  sign-off figures
                                                                   311,270 um2
======================================  =========================  ===========================  ===========================  ==============================

The top's IR drop is 0.212% on VDD and 0.223% on VSS, the partition's 0.011%
and 0.008%. The channels' track share is from ``make channel-check`` on the
base flow's global route (channel c2', 84 nets). Before its repair round the
top's sign-off slack was -0.138 ns; the round brought it to +0.053 ns. The
worst path is the one of R027, host_wr_valid into host lane 0's clock gate,
now 77 ps closer: the top's placement moved with the partition's new
netlist. The next path has +0.141 ns (cmd_valid into the tracker's clock
gate). The ECO revision has 18 ps less on the same host_wr_valid path
(+0.035 ns); it is no ECO path, and R027's record traced such a loss to the
coupling of nets that the ECO rounds route again.

ECO A adds 51 cells and moves 0.083% (sign-off's goals; the round's log gives
50 added, 0 removed, 50 resized, 26 moved), and ECO B adds 21 and moves none
(the round's log: 21 added, 2 removed, 5 resized). The clock tree is
unchanged but the new flops of each, and ECO A's result is equivalent to its
RTL (dpm_eco_a). ``make eco-margins`` on the ECO revision gives::

    through the ECO's logic            +0.726 ns  u_chan1/u_rx/u_words/count[3]$_DFFE_PN0P_/Q to u_host/g_lane[1].u_lane/write_head[1]$_DFFE_PN0P_/D
    from the ECO's registers           +1.244 ns  u_arb/priority_count[5]$_DFFE_PN0P_/Q to u_host/g_lane[1].u_lane/write_head[1]$_DFFE_PN0P_/D
    to the ECO's registers             +2.380 ns  u_apb/bridge_addr[2]$_DFFE_PP_/Q to u_regs/overrun[1]$_DFF_PN0_/D
    into u_chan0's input pins          +0.583 ns  seq0_stat_valid to u_chan0/u_ring_icg/u_cell/GATE
    into u_chan1's input pins          +0.600 ns  seq1_stat_valid to u_chan1/u_ring_icg/u_cell/GATE
    whole design                       +0.048 ns  host_wr_valid to u_host/g_lane[0].u_lane/u_clock_gate/u_cell/GATE

Every ECO path has more than the base's worst flat path (+0.066 ns).

SRAM read data hold
-------------------

The flat clock check runs at ss and ff and holds each register that takes an
SRAM's dout0 to the hold that the specification states (section 2.3): its
late clock arrival less the macro's early clk0 arrival must stay within
dout0's hold less the register's hold time. On the base::

    PASS  SRAM read data hold  margin 4.096 ns at g_bank[2].u_bank/rdata[9]$_DFFE_PP_/D, clock 0.329 ns after g_bank[2].u_bank/u_sram/u_macro/clk0, hold time -0.425 ns, dout0 hold 4.000 ns
    PASS  SRAM read data hold  margin 0.773 ns at g_bank[2].u_bank/rdata[9]$_DFFE_PP_/D, clock 0.125 ns after g_bank[2].u_bank/u_sram/u_macro/clk0, hold time -0.099 ns, dout0 hold 0.800 ns

The first line is at ss_100C_1v60, the second at ff_n40C_1v95; the ECO
revision gives +4.095 and +0.773 ns at the same register. The fault
test moves dout0's change 1 ns ahead of clk0, and the check then fails with a
margin of -0.904 ns. The holds come from ``make sram-hold`` (ngspice on the
kit's netlist of the macro), which gave 0.816 ns at ff and 4.034 ns at ss for
a write to the column just read, the shortest case simulated, and which
repeated the figures when run from the committed scripts at commit 61000fe
(its last change since only runs ngspice inside the output folder).

Budget check and views
----------------------

``make budget-check`` gives, on the base::

    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.182 ns at u_chan0/stat_valid
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 2.094 ns at u_chan0/rx_data[6]
    BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.001 ns at u_chan1/scan_in[1]
    BUDGET CHECK PASS: shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.001 ns at u_chan1/scan_in[1]

and on the ECO revision::

    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.185 ns at u_chan0/stat_valid
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 2.095 ns at u_chan0/rx_data[6]
    BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.002 ns at u_chan1/scan_in[1]
    BUDGET CHECK PASS: shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.002 ns at u_chan1/scan_in[1]

Channel 1's grant keeps its budget by +1.669 ns on the base and +0.668 ns on
the ECO revision.

The hold of channel 1's scan_in[1] (chain 3, which enters from scan_in[3])
keeps its 0.100 ns budget by 1 ps. It passes, but it is the closest margin
of the run.

``make view-compare`` finds the partition's views at most 26 ps optimistic
in setup (u_chan0/evt_stat_entry[2], three pins over 20 ps, all outputs) and
20 ps in hold (u_chan0/tx_data[3]) on the base, and 31 ps in setup
(u_chan1/rx_level[3]) and 20 ps in hold on the ECO revision.

Not run
-------

- The release bars and the hand-off views.
- KLayout's density rules.
- ``make signoff`` to its end as one command (see Steps).
