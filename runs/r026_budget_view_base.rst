R026: base rebuilt with the top timed through the budget view
=============================================================

R026 built both levels from commit 6f14f02, with the fixes below, in a copy
of the working tree with its own build folder: the partition at THREADS=6 and
everything after it at THREADS=8. It ran ``make signoff`` without --record,
then the repair round again once its fault was fixed, the top's sign-off
(without --record), ``make budget-check`` and ``make view-compare`` on the
base, and the ECO rounds on its repaired top. It is a trial of the sources of
release 1.1, not the release run.

.. image:: images/r026_base_final.png
   :width: 400

The layout is R026's repaired top.

Cause
-----

The top's flow and repair round timed the partition through its flow view,
whose setup arcs and clock-to-output delays are what the partition's netlist
takes, not what its budgets allow. The top's repair therefore saw only the
slack left inside the partition, and R025's top took 0.43 ns more after
channel 1's lane_req_bank[1] than the partition's 10.9 ns output budget
allows, while its own timing passed.

Fix
---

``make chan-abstract`` now writes the budget view beside the flow's views
(flow/scripts/budget_view.py, as the ECO rounds of R024 use it): each input's
setup arc is the period less the uncertainty and the arrival that the
partition's constraints assume, and each clock-to-output delay is at least
what the output delay allows. The top's flow and repair round time setup
through it (flow/dpm/config.mk). Before routing, it is written from the
partition's clock tree with placement parasitics, so that CI's early top
reads it too.

Two other faults were found on the way:

- CI's early check of the partition failed its sdc check, because the
  sign-off configuration still held the first release's port budgets (hold
  input at least 4.5 ns) where the constraints give specification 9.4's
  (4.0 ns). The configuration's port budgets are now the specification's.
- The first repair round on this top ended with the final report's supply
  check failing:

  ::

     [WARNING PSM-0039] Unconnected instance u_split/g_actuator\[1\].u_queue/place7705/VGND at location (1785.717um, 1288.975um).
     [ERROR PSM-0069] Check connectivity failed on VSS.

  The round's repair_timing had sized that buf_6 up to probec_p_8, a probe
  cell whose met5 shape lies on a VDD strap. The flow's stages set the
  platform's dont-use list themselves, but the repair and ECO rounds load the
  database on their own and did not. Both now set it; the second round used
  no cell of the list.

Results
-------

The base's results are listed in the following table, beside R025's, whose
top was timed through the flow view.

==============================================  ==================  ==================
Figure                                          R025                R026
==============================================  ==================  ==================
Partition sign-off                              PASS, 27 checks     PASS, 27 checks
Partition setup, hold                           +0.153, +0.156 ns   +0.254, +0.061 ns
Top after the tree, flow's worst setup          --                  -0.588 ns, +0.053 after repair
Top global route                                0 overflow          0 overflow, +0.068 ns after repair
Top before the repair round (sign-off's slack)  --                  -0.027 ns, hold +0.117 ns
Top sign-off                                    FAIL (antenna)      PASS, 31 checks
Top setup, hold                                 +0.114, +0.150 ns   +0.130, +0.150 ns
Top cell area                                   315,490 um2         314,517 um2
Budget check, func setup                        FAIL (3 pins)       PASS, worst +0.213 ns
Budget check, shift setup                       FAIL (rst_n)        PASS, worst +1.299 ns
Budget check, hold (func and shift)             FAIL (65 pins)      PASS, worst +0.044 ns
u_chan1/lane_req_bank[1], budget margin         -0.430 ns           +0.745 ns
==============================================  ==================  ==================

The budget check's closest pins:

::

   BUDGET CHECK PASS: func setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 0.213 ns at u_chan1/stat_valid
   BUDGET CHECK PASS: shift setup at sky130_fd_sc_hd__ss_100C_1v60, 460 pins timed, 2 without a flat path, worst 1.299 ns at u_chan1/rst_n
   BUDGET CHECK PASS: func hold at sky130_fd_sc_hd__ff_n40C_1v95, 460 pins timed, 2 without a flat path, worst 0.044 ns at u_chan0/stat_error
   PASS    0.745  u_chan1/lane_req_bank[1]     out  10.900     1.687     2.432 rise place504/A  u_chan1/u_ring/lane_req_bank[1]$_DFFE_PP_/Q -> g_bank[6].u_bank/u_clock_gate/u_cell/GATE

The two pins without a flat path are the scan enables, constant in both
modes. The repair round's antenna repair after routing the trunk (R025's
fault) left sign-off's antenna check passing.

View against flat timing, on this base (``make view-compare``):

::

   func_slow   setup 460 pins and 2 feedthroughs timed on both sides, largest optimism +51 ps at u_chan1/lane_req_wdata[7] (launch), 5 optimistic by more than 20 ps
   func_fast   hold  460 pins and 2 feedthroughs timed on both sides, largest optimism +35 ps at u_chan0/tx_data[31] (launch), 19 optimistic by more than 20 ps

Every pin over 20 ps is a partition output, as in R023, with 7.4 ns or more of
setup slack in the setup case. The integration notes now ask for 60 ps of
margin at the partition outputs.

ECO revision
------------

The ECO rounds ran on R026's repaired top (``make eco-round``), with ECO A's
and ECO B's RTL and scripts as in R024's try 3. Round A added 50 cells,
removed none, resized 42 and moved 15 (0.046% as sign-off's goals check
counts them); round B added 19, removed 3 and resized and moved none. ECO A's own check (logic, placement,
bench, goals) passed its 9 checks, equivalence to ECO A's RTL and the frozen
clock tree among them (6 new flops allowed). The figures below are from the
ECO revision's timing with sign-off's extraction (``signoff run --only
slack``), flat timing and the budget check on it.

===============================================  ==================  ==================
Figure                                           Base                ECO revision
===============================================  ==================  ==================
Sign-off setup, hold (through the views)         +0.130, +0.150 ns   +0.108, +0.138 ns
Budget check, all four runs                      PASS                PASS
u_chan1/lane_gnt, budget margin                  +1.165 ns           +0.231 ns
u_chan1/lane_req_bank[1], budget margin          +0.745 ns           +0.419 ns
Flat setup, whole design                         +0.135 ns           +0.113 ns
Flat setup, through the ECO's logic              --                  +0.751 ns
Flat setup, into u_chan0 / u_chan1 input pins    --                  +0.463 / +0.438 ns
===============================================  ==================  ==================

``make eco-margins`` (flow/scripts/eco_margins.tcl, new) gave:

::

   eco_margins: 57 logic cells and 12 registers of the ECO
   through the ECO's logic            +0.751 ns  u_host/g_lane[1].u_lane/lane_req_bank[1]$_DFFE_PP_/Q to u_chan1/u_ring/in_flight[4]$_DFFE_PN0P_/D
   from the ECO's registers           +2.073 ns  u_arb/priority_count[2]$_DFFE_PN0P_/Q to u_host/g_lane[1].u_lane/write_head[1]$_DFFE_PN0P_/D
   to the ECO's registers             +1.151 ns  u_apb/bridge_addr[2]$_DFFE_PP_/Q to u_regs/overrun[0]$_DFF_PN0_/D
   into u_chan0's input pins          +0.463 ns  seq0_stat_valid to u_chan0/u_ring_icg/u_cell/GATE
   into u_chan1's input pins          +0.438 ns  seq1_stat_valid to u_chan1/u_ring_icg/u_cell/GATE
   whole design                       +0.113 ns  host_wr_valid to u_host/g_lane[0].u_lane/u_clock_gate/u_cell/GATE

Every path through the ECO's cells and every path into a partition pin keeps
more margin than the base's worst flat path (+0.135 ns). The whole design's
worst path is the base's own, host_wr_valid into host lane 0's clock gate,
22 ps below the base's figure for the same path. The cause of that difference
was not analysed. The script stopped, as it should, when given
the ECO netlist as its base (no ECO cell found).

Sign-off of the ECO revision (``signoff run signoff/dpm_eco.toml`` without
--record) passed 31 checks, drc, lvs, antenna, frozen and goals among them
(setup +0.108 ns, hold +0.138 ns, 315,980 um2, 98.14 mW), and failed one,
record: the development copy's runs/signoff.csv held 14 figures of an
earlier run of that level in the same copy, which had stopped for want of
its databases when the first repair round failed, and the record check found
the other 13 missing. A run with --record, as in ``make signoff``, writes
them.

What was not run
----------------

The release bars, ``make handoff`` and the own checks other than the budget
check, flat timing (base) and the view comparison were not run on this
build: scan-sim, reset-sim, idle-power, ir-total, utilization, gated-flat,
macros-final and flat-clock. No run wrote --record. The partition was built
at THREADS=6, so R026's databases are not those that ``make release`` at
THREADS=8 gives, and release 1.1 remains to be made.
