R030: hold budget view and the top's pin stubs
==============================================

R030 lays out both levels again with the top timing the partition's hold
through a budget view, delay cells ahead of partition inputs that hold repair
leaves under their budget, the status inputs' minimum input delay at -0.1 ns,
and the top's own pin stubs held within the partition's limits. It was made
by ``make signoff THREADS=8`` with an empty HOME in the project's working
checkout at commit 903258f, and stopped during the ECO rounds once the top's
sign-off had failed its electrical check on one SRAM output, which the design
state of R030 cannot mend (see Sign-off). R031 (runs/r031_sram_output_buffer.rst)
runs the steps from the top's repair round on again with that fix. R030 is no
release run.

Cause and fix
-------------

Hold budgets. The top's flow, its repair round and the ECO rounds timed the
partition's setup through its budget view but its hold through the plain fast
view, whose hold arcs state only the slack left inside the partition. R029's
top delivered scan_in[2] to u_chan1/scan_in[0] 7 ps earlier than the
partition's 0.100 ns budget allows; ``make budget-check`` failed on both
revisions.

- flow/scripts/budget_view.tcl SIDE=min writes each input's earliest arrival
  per edge at the port's load (the data inputs' signed-off driving cell
  included, the clock's left out, as in the views: DPM_VIEW=data in the
  partition's SDC) and each output's earliest allowed arrival per edge.
  budget_view.py --hold raises the fast view's hold arcs to those arrivals
  less the 0.05 ns hold uncertainty and lowers its clock-to-output delays to
  the earliest allowed over the early derate. The top's flow, its repair
  round and both ECO rounds load it as the partition's fast library
  (flow/dpm/config.mk PARTITION_FAST_LIB, flow/eco.mk ECO_HOLD_VIEW).
- Timed through it, R029's routed top reads -0.092 ns at u_chan1/scan_in[0]
  (the plain view: +0.216 ns), with the clock's driving cell still in the
  arrivals, which added 25 ps; 72 partition pins were under the flow's
  0.15 ns margin.
- The first top built so (stopped at global routing) kept all four chain
  inputs under their budget after the tree: u_chan0/scan_in[1] at -0.128 ns
  with 0.84 ns of setup slack. repair_timing -hold takes one delay cell kind
  only, which took 1.42 ns at the slow corner ahead of a chain input; at zero
  margin it inserted nothing, and with -allow_setup_violations it took those
  inputs' setup to -0.58 ns. flow/scripts/partition_hold.tcl, after the
  repair in post_cts.tcl and in the repair round, puts delay cells beside
  each partition input under 0.05 ns of hold slack through the view: the
  fastest of six kinds (buf_1 to dlygate4sd3_1) that reaches 0.05 ns while
  the setup slack keeps 0.15 ns, else the slowest that keeps it, up to six.
  Placed at the driver, a buf_1 drove the run from the die edge and took
  1.01 ns; beside the pin it takes 0.30 ns.
- The status inputs had no room: -0.048 and -0.057 ns through the view with
  +0.16 and +0.17 ns of setup, where any delay cell takes 0.3 ns at the slow
  corner. The partition's own hold slack from them was 0.41 ns (stat_error)
  and 0.68 ns (stat_valid) at a 0 ns minimum, so their minimum input delay is
  now -0.1 ns, as the formatter inputs', in func and shift mode
  (Specification, section 9.4). A second start of this run, at commit
  fcc2fc2, was stopped in the partition's synthesis for that change.

Pin stubs of the top. The top's hand-off LEF stated the antenna areas of the
top's cells on each pin's net but none of the top's own metal there, the
fault that R029 mended in the partition's abstract. On R029's routed top every
port's first cell lay within 33.7 um of its pin but test_mode's (a repair
buffer, 69.3 um), and in R029's ECO revision ECO B's two write data input
buffers lay 153.5 um from their pins (156.3 um of wire).

- flow/dpm/global_place.tcl moves test_mode's first cell beside its pin after
  its repair and makes every port's net dont_touch; ECO B places its input
  buffers beside their pins with eco_beside_pin (flow/scripts/eco_round.tcl),
  which holds their nets too.
- flow/scripts/pin_stubs.py accepts an input that reaches no cell when its
  net carries no metal (an unread input); pin_antenna.py refuses metal on an
  unread input's net. flow/scripts/handoff_build.sh measures the top's stubs
  and states them in the top LEF's antenna areas (pin_antenna.py --stubs),
  as for the partition.
- ``make pin-stubs``, an own check of both revisions, holds the top's final
  database to PIN_STUB_LIMITS (50 um from pin to cell, 50 um of wire). On
  R029's base it fails on test_mode, and on R029's ECO revision also on
  apb_pwdata[16] and [17]. ``make test`` runs the check's fault test on the
  top's placed database too.
- The repair round's repeater for an output port over the slew limit now
  leaves a held port net alone (ODB would refuse the connection) and lists
  the port; none was listed in R030.

Steps
-----

============================================  ========  ==============  ==================================
Step                                          Commit    Ended           Note
============================================  ========  ==============  ==================================
make test THREADS=4, clean clone              c95c999   19:55           passed
make signoff, first start                     7cabbe2   19:58           stopped at the top's global route
make signoff, second start                    fcc2fc2   20:07           stopped in partition synthesis
make test THREADS=4, clean clone              903258f   20:34           passed
make signoff THREADS=8, empty HOME            903258f   22:08           top SIGNOFF FAIL (electrical);
                                                                        stopped in the ECO rounds
============================================  ========  ==============  ==================================

The first start (commits 7cabbe2 and c95c999, the latter a test target only)
rebuilt the partition, because the checkout was new; the third start rebuilt
it again, because its SDC had changed. Both partition builds gave the same
sign-off figures. Commit 2d8b9c9 (budget_view.py's argument check and its
fault test) landed while the third start was in the partition's flow; the
views it writes are byte-identical.

The DEF MD5s of R030's results are given in the following table.

=======================  ================================
Result                   MD5 in R030
=======================  ================================
partition DEF            2632d8ba12aa76e330918982b51df2d3
top flow's DEF           8c3b0f334bcb5e71d5903599caf60e1c
repaired top DEF (base)  0114c82b334de0a309ff91ee4824f6dd
=======================  ================================

Sign-off
--------

The recorded runs give::

    SIGNOFF PASS dpm_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL dpm (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

    FAIL  electrical   15 of 19 items passed, 311 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[3].u_bank/u_sram/u_macro/dout0[11] 29.35 fF (at most 27.56)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst g_bank[3].u_bank/u_sram/u_macro/dout0[11] 28.61 fF (at most 27.56)

and the same in shift mode. The SRAM output drove 117 um of routed wire to
its wire buffer (27.6 fF of wire); the repair round's repair_design saw the
violation but can only size the buffer. R031 runs the round again with a
buffer beside such a pin.

The partition gives setup +0.216 ns, hold +0.036 ns, 97,580 um2 and 6.40 mW;
its farthest port cell is 32.4 um from its pin (lane_rvalid), and its longest
stub 32.5 um. The top gives setup +0.154 ns and hold +0.053 ns, 311,090 um2
and 97.93 mW; its repair round took the flow's -0.039 ns to +0.063 ns (the
round's own figures).

Top flow
--------

After global placement test_mode's first cell (wire11823) moved beside its
pin and 606 port nets were held. After the tree, hold repair inserted 117
cells and left 194 endpoints' margin short (RSZ-0064); partition_hold.tcl
then put 11 delay cells ahead of 11 partition inputs::

    partition_hold: u_chan0/scan_in[0]       hold -0.089 -> +0.061 ns, setup +0.306 ns
    partition_hold: u_chan0/scan_in[1]       hold -0.091 -> +0.066 ns, setup +0.287 ns
    partition_hold: u_chan1/scan_in[0]       hold -0.084 -> +0.067 ns, setup +0.293 ns
    partition_hold: u_chan1/scan_in[1]       hold -0.084 -> +0.052 ns, setup +0.339 ns
    partition_hold: 11 delay cells ahead of 11 partition inputs under 0.05 ns; 0 left under it for lack of setup slack

(the other seven are formatter data inputs, from +0.043..+0.049 ns to
+0.093..+0.104 ns). Global routing ended with no overflow at 15.03% of the
tracks. In the repair round no partition input was under 0.05 ns.

Own checks of the base
----------------------

The base's own checks that had ended when the run was stopped passed:
scan-sim, reset-sim, flat-timing (four items), flat-clock (both corners),
view-compare and budget-check. ``make budget-check`` gives::

    BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.028 ns at u_chan1/rx_data[9]
    BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 1.928 ns at u_chan1/rx_data[9]
    BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.112 ns at u_chan1/scan_in[1]
    BUDGET CHECK PASS: shift hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.112 ns at u_chan1/scan_in[1]

The chain inputs keep their hold budget by +0.112 to +0.113 ns (R029:
-0.007 ns) and the status inputs by +0.128 ns or more. Two formatter data
inputs of channel 1 have the least setup margin, rx_data[9] (+0.028 ns) and
rx_data[12] (+0.049 ns); neither has a delay cell ahead of it. The rest of the
own checks (idle-power, ir-total, utilization, gated-flat, macros-final,
pin-stubs) and the ECO revision were not run to their end in R030.
