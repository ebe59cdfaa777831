R031: repair round with SRAM output buffers, on R030's build
============================================================

R031 runs the steps of ``make signoff`` from the top's repair round on again,
on R030's partition and routed top, after commit 14fb0ff made the repair round
buffer any SRAM output at or over 90% of the macro's capacitance limit. The
partition and the top's flow are R030's databases, which commit 14fb0ff does
not touch (the partition's and the top flow's DEFs are byte-identical, see
below). R031 is not one ``make signoff`` run: make signoff rebuilds the top
from synthesis whenever it writes the partition's views, which would have
taken past the landing time. It ran each recipe of make signoff's chain from
the repair round on, with the same commands, at THREADS=8, with an empty HOME,
by a driver script outside the repository: ``make closure-round``,
``signoff run signoff/dpm.toml -j 7 --record`` and the base's own checks
(flow/scripts/own_checks.sh with OWN_CHECKS, OWN_JOBS=2) beside
``make eco-round``, then ``make eco-a-signoff``, ``make eco-signoff
ECO_BUILT=1`` and ``make eco-checks`` for the ECO revision's checks in make
signoff's three groups. The partition's recorded sign-off is R030's. R031 is
no release run.

.. image:: images/r031_eco_final.png
   :width: 400

The layout is R031's ECO revision.

Steps
-----

============================================  ========  ==============  ==================================
Step                                          Commit    Ended           Note
============================================  ========  ==============  ==================================
Top's repair round (make closure-round)       14fb0ff   22:23           one SRAM output buffered
Top sign-off, --record                        14fb0ff   22:46           SIGNOFF PASS, 30 checks
Base's own checks                             14fb0ff   22:57           every check passes
ECO A and ECO B (make eco-round)              14fb0ff   23:06
ECO A's check (make eco-a-signoff)            14fb0ff   23:08           SIGNOFF PARTIAL, by design
ECO revision's sign-off, --record             14fb0ff   23:29           SIGNOFF PASS, 31 checks
ECO revision's own checks                     14fb0ff   23:33           every check passes
============================================  ========  ==============  ==================================

The DEF MD5s of the results are given in the following table.

=======================  ================================
Result                   MD5 in R031
=======================  ================================
partition DEF            2632d8ba12aa76e330918982b51df2d3 (R030's)
top flow's DEF           8c3b0f334bcb5e71d5903599caf60e1c (R030's)
repaired top DEF (base)  f2953debfe0617d4894e5d577c0d89af
ECO A DEF                b087c705d6bad00c91b86b6f1a489b12
ECO revision DEF         e05fb824c6343dd30eabd22febe24551
=======================  ================================

Repair round
------------

Sign-off's slack check of the flow's routed top gave +0.011 ns in setup (func,
ss_100C_1v60) and +0.051 ns in hold (shift, ff_n40C_1v95). The round gives::

    closure_eco: buffer beside g_bank\[3\].u_bank/u_sram/u_macro/dout0[11], 29.35 fF of 27.56
    closure_eco: 1 SRAM outputs over 90% of their capacitance limit buffered
    partition_hold: 0 delay cells ahead of 0 partition inputs under 0.05 ns; 0 left under it for lack of setup slack
    closure_eco: 37 cells new or changed, 0 removed, 109 nets to route again, the trunk's among them

Sign-off
--------

The recorded runs give::

    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PARTIAL dpm_eco_a (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults
    SIGNOFF PASS dpm_eco: 31 passed; not applicable: rebuilt, faults, record

The top gives setup +0.154 ns and hold +0.053 ns, 311,100 um2 and 97.93 mW.
The ECO revision gives setup +0.153 ns and hold +0.053 ns, 312,680 um2 and
98.03 mW. ECO A adds 50 cells, removes 1, resizes 44 and moves 17 of 76,587
(the round's log; sign-off's goals: 0.055% moved); ECO B adds 21, removes 2
and moves none.

Own checks
----------

Every own check of the base passes: scan-sim, reset-sim, flat-timing,
budget-check, view-compare, flat-clock, idle-power, ir-total, utilization,
gated-flat, macros-final and pin-stubs. So does every own check of the ECO
revision: scan-sim, reset-sim, idle-power, utilization, gated-flat,
macros-final and pin-stubs, then flat-timing, budget-check, view-compare,
flat-clock and ir-total, then arb-check.

``make budget-check`` gives, on the base::

    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.028 ns at u_chan1/rx_data[9]
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 1.928 ns at u_chan1/rx_data[9]
    BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.112 ns at u_chan1/scan_in[1]
    BUDGET CHECK PASS: shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.112 ns at u_chan1/scan_in[1]

and on the ECO revision the same four lines, with the same worst pins and
margins. Every pin of both copies keeps its budget in both modes at both
corners; R029's miss at u_chan1/scan_in[0] (-0.007 ns) is now +0.146 ns.

The hold budget view asks more of the top than the check: timed through it
with sign-off's extraction at ff_n40C_1v95, the base's 224 timed partition
inputs read 12 to 108 ps less slack than the check's margins (33 ps at the
median; the chain and status inputs 41 to 47 ps), so no input that the view
passes can fail the check on this layout.

``make pin-stubs`` gives, on the base and on the ECO revision::

    pin_stubs: 606 ports, 28 unread ports without metal and 2 clock ports (routed); farthest cell 35.2 um (cmd_lba[46]), longest wire 35.9 um (host_wr_data[17])
    pin_stubs: 608 ports, 26 unread ports without metal and 2 clock ports (routed); farthest cell 35.2 um (cmd_lba[46]), longest wire 35.9 um (host_wr_data[17])

test_mode's first cell lies 17.3 um from its pin (R029: 69.3 um), and ECO B's
input buffers 14.1 and 15.4 um from apb_pwdata[16] and [17] (R029: 153.5 um).

Other figures of the base: flat setup +0.158 ns (func, ss, to
seq0_part_lba[45]); flat hold +0.053 ns (shift, ff: apb_presetn into
u_apb/ready's reset removal check; func +0.148 ns), which is also the top's
sign-off hold (R029: +0.147 ns flat, +0.132 ns sign-off); clock insertion at
ss 2.935 ns for clk and 3.056 ns for apb_pclk (R029: 2.031 ns), where the tree
builder put four clkbuf_16 delay buffers at the APB tree's root (CTS-0036;
R030's first top had them too; cause not analysed); SRAM read data hold +4.127 ns at
ss and +0.784 ns at ff; idle power 1.91% of full load; IR drop VDD 0.221%,
VSS 0.233%; utilization 44.05%; one APB cell (u_apb/_155_) inside a channel
blockage. The partition's views are up to 18 ps optimistic in setup and 22 ps
in hold (six pins over 20 ps, all outputs), as R030's view-compare gave on the
same partition.

On the ECO revision: flat setup +0.157 ns, flat hold +0.053 ns (the same
removal check; apb_pwdata[16] into ECO B's write data flop +0.113 ns in func
mode); clock insertion at ss 2.943 ns (clk) and 3.085 ns (apb_pclk); SRAM
read data hold +4.125 and +0.783 ns; gated share 99.72% (7,549 of 7,570 flat);
idle power 1.93%; IR drop VDD 0.222%, VSS 0.233%; four logic cells inside
channel blockages (u_apb/_155_ and three of ECO B's address decode); views up
to 21 ps optimistic in setup and 22 ps in hold. Global routing of the top
ended with no overflow at 15.03% of the tracks, and the busiest channel
(c2') uses 26.7% of its tracks (``make channel-check``, run after R031 on
R030's global route).

``make eco-margins`` on the ECO revision (run after R031) gives::

    through the ECO's logic            +1.074 ns  u_host/g_lane[1].u_lane/lane_req_bank[2]$_DFFE_PP_/Q to u_chan1/u_rx/u_words/count[4]$_DFFE_PN0P_/D
    from the ECO's registers           +2.156 ns  u_arb/priority_count[5]$_DFFE_PN0P_/Q to u_chan1/u_rx/u_words/count[4]$_DFFE_PN0P_/D
    to the ECO's registers             +1.900 ns  u_apb/bridge_addr[3]$_DFFE_PP_/Q to u_regs/overrun[1]$_DFF_PN0_/D
    into u_chan0's input pins          +0.504 ns  scan_in[1] to u_chan0/u_rx/u_words/storage[0][1]$_DFFE_PP_/SCD
    into u_chan1's input pins          +0.554 ns  scan_in[2] to u_chan1/u_rx/u_words/storage[1][3]$_DFFE_PP_/SCD
    whole design                       +0.157 ns  u_split/g_actuator[0].u_queue/read_pointer_q[1]$_DFFE_PN0P_/Q to seq0_part_lba[45]

Every ECO path has more than the base's worst flat path (+0.158 ns); the
paths into the partitions' chain inputs now carry the delay cells of
partition_hold.tcl.

``flow/scripts/pin_antenna_cover.py`` on R031's repaired base gives::

    pin_antenna_cover: 462 nets at 2 partition copies, 0 not covered
