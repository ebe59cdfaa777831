# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

<img src="runs/images/r031_eco_final.png" alt="ECO revision of the top, routed (run R031)" width="480">

## Status

The design at commit 14fb0ff is laid out by runs R030 and R031
(runs/r030_hold_budget_view.rst, runs/r031_sram_output_buffer.rst), both at
THREADS=8 with an empty HOME. R030 is `make signoff` at commit 903258f: the
partition gives SIGNOFF PASS (27 checks), and the top failed sign-off's
electrical check on one SRAM output (29.35 fF against 27.56), which commit
14fb0ff mends in the top's repair round. R031 ran make signoff's steps from
the repair round on again, on R030's partition and routed top, one recipe at
a time: the top gives SIGNOFF PASS (30 checks), the ECO revision SIGNOFF PASS
(31 checks),
ECO A alone SIGNOFF PARTIAL with its 9 checks (by design), and every own check
of both revisions passes. The design is not yet signed off as the
requirements define it: no single `make signoff` run has given these
verdicts at 14fb0ff (open work below). The figures in the table below are
R031's, and R030's for the partition. Neither is a release run; the release
bars and `make handoff` were not run. Release 1.1 is commit d5b0b3d (run
R027), release 1.0 commit f4fe75f (run R022); both predate the changes below.

Since release 1.1:

- A channel drops every formatter word taken while it holds no read part,
  such as the rest of a sector cut by a core reset (Interface, sections 6 and
  9; Specification, section 8.4). Such a word used to become word 0 of the
  channel's next read part, so every later read was one word late, CHAN_STATUS
  kept a level of 1 and self-test starts were refused. The core reset run of
  the bench now covers one word, a whole rest of a sector and stray words with
  no reset, on both channels, and fails on the design before the change.
- The top runs the supply check after its power grid and supply pins
  (flow/dpm/supply_pins.tcl), and `make test` runs the check's fault test on
  the top's grid as well as on the partition's.
- `make flat-clock` runs at ss and ff and fails when a bank read-data
  register's clock follows its SRAM's clk0 by more than dout0's hold less the
  register's hold time. The hold (0.8 ns at ff_n40C_1v95, 4.0 ns at
  ss_100C_1v60, Specification, section 2.3) was measured in ngspice on the
  kit's netlist of the macro (`make sram-hold`).
- The ECO rounds find a chain successor behind a repair buffer, ECO A leaves
  scan inputs out of the loads that it moves behind its request holds, and
  ECO B drives its two long read data nets through repeaters; all three were
  needed on the rebuilt top (R028).
- Each partition port's buffer sits beside its pin, on a net that no later
  repair changes (flow/dpm_chan/pin_cells.tcl), and the partition's abstract
  states each pin's remaining stub of partition metal in its antenna areas
  (flow/scripts/pin_stubs.py, pin_antenna.py; Specification, section 10.3).
  The top's antenna check reads a partition copy only through its abstract;
  in R028's layout the net into u_chan1/lane_rdata[23] broke the met3 rule
  (6355 against 5738, measured on the GDS with the partition's metal and
  gates) over 67 um of partition metal that the check did not see. The
  partition's setup repair now aims 0.25 ns above the limit, which sign-off's
  extraction needed once the port buffers had moved.
- Interface, section 4 states that a write completes no sooner than 8 cycles
  after its last beat taken on host_wr, once its data are in the buffer, also
  when its status came first (text only; the design is unchanged).
- The top's flow, its repair round and both ECO rounds time the partition's
  hold through a fast budget view, whose hold arcs and least clock-to-output
  delays state the partition's hold budgets (flow/scripts/budget_view.py
  --hold), as the slow budget view states the setup budgets. Through the
  plain fast view the top of R029 delivered scan_in[2] to channel 1's
  scan_in[0] 7 ps before its budget while its own timing passed. Hold repair
  leaves a partition input under its budget where its one delay cell kind
  would break setup, so the flow and the repair round put delay cells there
  themselves (flow/scripts/partition_hold.tcl). The status inputs' minimum
  input delay is -0.1 ns, as the formatter inputs' (Specification, section
  9.4): the partition's own hold slack from them is 0.41 ns or more, while
  the top has little room on either side.
- The top holds its own metal on each pin's net within the partition's
  limits: test_mode's first cell moves beside its pin, each port's net is
  held after global placement, and ECO B's two write data input buffers sit
  beside their pins. The top's hand-off LEF states that metal in each pin's
  antenna areas as the partition's abstract does, and `make pin-stubs` (an
  own check of both revisions) fails on a stub beyond the limits
  (Specification, section 10.4).
- The top's repair round buffers each SRAM output at or over 90% of the
  macro's capacitance limit beside its pin (flow/scripts/closure_eco.tcl):
  in R030 one routed dout0 net of bank 3 reached 29.35 fF against 27.56,
  which repair_design could not mend, and the top failed sign-off's
  electrical check.

| Target | Limit | Measured (R031; partition R030) | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989, both revisions | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 22,861 at the top and 8,546 in each partition copy at synthesis, 39,953 in all (ECO revision 22,950 at the top) | sign-off size check |
| Outline | die at most 6,240,000 um2 | 6,236,570 um2 (3092.8 x 2016.5 um); core 3072.3 x 1993.8 um, aspect 1.54 | sign-off figures |
| Starting utilization | 44% | 44.05% | utilization.py |
| Flops behind clock gates | at least 90% | 99.75% flat (ECO revision 99.72%); 100% in the partition (1,647 of 1,647) | gated_share.py |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.216 ns; top +0.154 ns after the repair round (+0.011 ns before it); flat +0.158 ns; ECO revision +0.153 ns, flat +0.157 ns | sign-off and flat_timing.tcl |
| Hold at ss and ff | met | partition +0.036 ns; top +0.053 ns; flat +0.053 ns at ff_n40C_1v95 (apb_presetn into u_apb/ready, removal); ECO revision +0.053 ns, flat +0.053 ns | sign-off and flat_timing.tcl |
| Partition port budgets at both copies' pins | every pin kept | kept on both revisions: hold +0.112 ns (u_chan1/scan_in[1]) in func and shift mode; setup +0.028 ns (u_chan1/rx_data[9]), shift setup +1.928 ns | budget_check.tcl |
| Clock insertion delay, flat | at most 3.5 ns | clk 2.935 ns at ss, apb_pclk 3.056 ns; ECO revision 2.943 and 3.085 ns | flat_clock.tcl |
| SRAM read data hold at the bank registers, flat | met at ss and ff | +4.127 ns at ss (g_bank[6] rdata[24], clocked 0.318 ns after its clk0) and +0.784 ns at ff (g_bank[0] rdata[13], 0.119 ns); ECO revision +4.125 and +0.783 ns | flat_clock.tcl |
| Routing congestion | no overflow, channels at most 60% | 0 overflow at 15.03% of the tracks; channels at most 26.7% | global route; channel_tracks.py |
| Idle power over full-load power | at most 15% | 1.91% (ECO revision 1.93%) | idle_power.py |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.221%, VSS 0.233% (top 0.211% and 0.224%, partition 0.010% and 0.009%); ECO revision VDD 0.222%, VSS 0.233%, fed only at the met5 strap ends on the west and east edges | sign-off ir and ir_total.py |
| DRC, LVS, antennas | clean | partition, base top and ECO revision clean (density not checked; sign-off's antenna check reads each partition copy through its abstract, see open work) | sign-off |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 partition, 16 of 16 top, both revisions | scan-sim |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known, both revisions | reset-sim |
| Macros, partitions, pins on the final top | as placed | held on base and ECO revision | macros-final |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (97,580 um2, 6.40 mW; R030) | signoff |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, after the repair round (311,100 um2, 97.93 mW) | signoff |
| ECO A alone on the base | at most 150 cells added, 1% moved, equivalent to its RTL, clock tree frozen | 0.055% moved (the round's log: 50 added, 1 removed, 44 resized, 17 moved); equivalent to the RTL with ECO A's patch; clock tree unchanged but its 6 new flops | dpm_eco_a (logic, placement, bench, goals) |
| ECO B on ECO A's result | same | 0 moved (the round's log: 21 added, 2 removed, 0 resized); clock tree unchanged but its 6 new flops | dpm_eco |
| ECO paths, flat setup at ss | no less than the base's worst path (+0.158 ns flat) | through the ECOs' logic +1.074 ns, from and to their registers +2.156 / +1.900 ns, into u_chan0 / u_chan1 input pins +0.504 / +0.554 ns; the ECO revision's whole design +0.157 ns on the base's own path | eco_margins.tcl |
| ECO revision sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (setup +0.153 ns, hold +0.053 ns, 312,680 um2, 98.03 mW) | signoff |

Open work:

- One `make signoff` run at 14fb0ff (or later) from a clean checkout, with
  its record: R030 and R031 together ran every step, but R031 ran the steps
  from the top's repair round on one recipe at a time on R030's build, so no
  single run has given every verdict above. make signoff rebuilds the top
  from synthesis whenever it writes the partition's views, even when their
  content is unchanged, which makes every run about three hours.
- The apb_pclk tree takes 3.056 ns to its latest register at ss (limit
  3.5 ns; R029: 2.031 ns): the tree builder put four clkbuf_16 delay buffers
  at its root (CTS-0036) in R030's top, cause not analysed. The top's worst
  hold check is now the APB reset's removal at u_apb/ready, +0.053 ns in
  shift mode at ff (R029's worst hold +0.132 ns).
- Two formatter data inputs of channel 1 keep their setup budget by +0.028
  and +0.049 ns (rx_data[9], rx_data[12]; R029's least setup margin was
  +0.215 ns). Neither has a delay cell ahead of it.
- The fast budget view asks 12 to 108 ps more of the top than the budget
  check (R031's base), since it counts from the partition's clock pin with
  the top's late clock; the flow's delay cells ahead of partition inputs aim
  at it with 0.15 ns of setup kept, so where setup has no room a pin could
  meet the check but stay short in the view (none in R031).
- Sign-off's antenna check, like the top's flow, sees each partition copy only
  through its abstract. The abstract now states each pin's stub of partition
  metal in its antenna areas (Specification, section 10.3), on two
  assumptions that flow/scripts/pin_antenna_cover.py found true on all 462
  partition nets of R031's base (run after R031): every top net into a
  partition input has a cell's diffusion, and every partition output loads a
  cell. The top's hand-off LEF states the top's own pin stubs in the same way
  for a chip, whose check then rests on the same two assumptions at the
  chip's nets. No check of the project measures the antenna ratios on the
  merged GDS.
- The top's worst path is u_split's actuator 0 queue read pointer to
  seq0_part_lba[45], +0.158 ns flat (+0.157 ns on the ECO revision).
- The partition's sign-off views are up to 18 ps optimistic against flat
  timing in setup (u_chan0/lane_req_wdata[19]) and 22 ps in hold
  (u_chan0/tx_data[9], six pins over 20 ps) on the base, and 21 and 22 ps
  on the ECO revision. The
  integration notes ask for 60 ps of margin at the partition outputs where
  the chip reads the views.
- dout0's hold is measured on a deck that keeps the SRAM's port 0 periphery
  whole but only the bitcells of dout0[0], without wiring parasitics, for the
  access patterns simulated; the figures are lower bounds for that bit, and
  the other bits and patterns were not simulated (model/sram_hold).
- The top's own hand-off Liberty is still write_timing_model's, without the
  derates on its checks, and is for planning only. The hand-off views were
  not made for R028 to R031.
- Mutants at the top: 20 (the self-test's quiet term with both channels taken
  as idle) survives. Since the change above, a channel that is not idle holds
  a part or its data, and the tracker is then not empty either, so no
  sequence was found in which the channel term alone refuses a start. 92 and
  105 (the tracker's outstanding flag) survive because their proofs do not
  finish in time. The partition's draw has no survivor.
- The rtl check leaves 76 of 13,940 compare points of the top (76 of 13,958
  in ECO A, 74 of 13,975 in the ECO revision) to 20,000 cycles of random
  simulation rather than a proof (R031).
- One APB cell (u_apb/_155_) lies inside a channel keep-out after the
  repair round in R031, and four on the ECO revision, three of them ECO B's
  address decode (macros-final lists them). The placement-stage rule holds.
- The ECO round extracts the routed top once in its own session to size the
  routed paths, and an extraction rewrites the wires it measures (it broke
  the next round's routing when it came last, see R021); sign-off's DRC, LVS
  and routing checks judge each result. Its antenna buffers are collected by
  name, so round B also frees round A's antenna buffers for legalisation.
- KLayout's density rules are not run; the chip's density check and fill
  must cover the block.

## Hand-off views

`make handoff` writes the views of the base and of the ECO revision into
build/handoff/base and build/handoff/eco and checks each folder flat in sta
(every endpoint constrained, every constraint matched, every file present and
as in its manifest). It needs sign-off's extraction of every level under
build/signoff. The top's LEF carries the antenna areas of the cells on each
pin's net, less what the top's own metal there takes (flow/scripts/pin_stubs.py,
pin_antenna.py --stubs); the write data bits that a revision leaves unread
carry none and have no metal but their pins.
In R027, `make release` ran `make handoff` on its own build and both folders
passed their check (23 files each, commit d5b0b3d). The integration datasheet
(doc/integration.rst) describes them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; library cells only behind dpm_sram, dpm_icg, dpm_sync, dpm_rst_sync |
| tb/ | self-checking top-level bench, the bench's SRAM model, and the gate-level scan shift and reset benches (tb/gate) |
| model/ | Python reference model and the Murphi protocol models |
| constraints/ | SDC of both levels; one file per level, the mode set by DPM_MODE |
| flow/ | flow settings by level, floorplan, pin order, power grid, clock structure and hook scripts, and the own checks (flat.mk, targets.mk) |
| signoff/ | sign-off configurations (dpm_chan, dpm, the ECO revision dpm_eco and ECO A alone dpm_eco_a) and the locked limits |
| eco/ | ECO A and B: RTL and bench patches, and the scripts that make them on the routed top |
| doc/ | specification, interface, integration datasheet and design review |
| runs/ | run records and the runs table |
| tests/ | tests of the project's own scripts and their inputs |

## Tools

The project needs the machine's EDA tools (Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts in /opt/orfs, Verilator, Icarus Verilog, the sky130A kit in
$PDK_ROOT) and the `signoff` command, which is the project's sign-off. `make model`
needs rumur (`apt-get install rumur`), and the model tests need pytest, which
.ci/run installs.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: bench and mutants through signoff, the bench on the ECO revision's RTL and the arbiter's unit check, the model tests, both levels placed, `signoff run --early` on each level, the floorplan, scan, supply (at both levels) and clock-gate checks with their fault tests, the pin stub check (flow/scripts/pin_stubs.py) with its fault test on both levels' placed databases, and the fault tests of the path triage, pin antenna and budget view scripts |
| `make bench` | `signoff run signoff/dpm.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the Murphi models (about five minutes) |
| `make place` | partition to clock tree and views (its two budget views among them, which the top times setup and hold through), top to global placement |
| `make chan-finish`, `make top-finish` | a level through routing, fill and GDS |
| `make top-closure` | the top's repair round on the routed database (flow/scripts/closure_eco.tcl) against sign-off's extraction, to the final views and GDS of the flow variant closure, which sign-off judges; `make closure-round` runs the round alone on a routed top in build/ |
| `make signoff` | both levels from a clean checkout to GDS and the top's repair round, `signoff run --record` on each level (the partition's while the top is built, then its views), ECO A and ECO B built beside the top's sign-off and the project's own checks on the base (scan shift, four-state reset, flat timing, partition budgets, view against flat, insertion, idle power, IR drop added, utilization, gated share flat, floorplan on the final top, the top's pin stubs), ECO A's proof and bounds beside ECO B, then the ECO revision's sign-off and the same own checks on it, at THREADS=8 for the flows (a run repeats exactly at a fixed count) |
| `make release` | `make signoff` with `signoff run --release` on each level of that build, each into build/signoff/release_NAME as soon as the level's recorded run has ended (the partition's and the top's beside the ECO rounds, the ECO revision's beside its recorded run), then `make handoff`; every level must pass under the bars, every own check and both hand-off folders must pass |
| `make chan-views` | the partition's sign-off timing views at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80 from its sign-off netlist and extraction (flow/scripts/signoff_views.tcl, view_liberty.py), which the top's and the ECO revision's sign-off and the hand-off read; `make signoff` runs it after the partition's sign-off |
| `make budget-check` | both levels flat, every pin of both partition copies against the partition's port budgets in func and shift mode, setup at ss and hold at ff, with its fault test (an own check of both revisions) |
| `make pin-stubs` | the top's own metal on each pin's net in its final database (the base's, or the ECO revision's through eco-checks): the first cell within 50 um of the pin and at most 50 um of wire, no metal on an unread input's net, with its fault test (an own check of both revisions) |
| `make view-compare` | every partition pin's slack through the partition's views against flat timing, setup at ss and hold at ff (a measurement for the run records, among the own checks) |
| `make eco` | the ECO revision: eco/*.patch applied to copies of the sources in build/eco (both patches) and build/eco_a (ECO A alone), both synthesised; ECO A (eco/eco_a.tcl) on the repaired top in the flow variant eco_a, then ECO B (eco/eco_b.tcl) on its routed result in the flow variant eco, each round by flow/scripts/eco_round.tcl from its start's extraction at both corners, timing the partition with its budget views (flow/scripts/budget_view.py) |
| `make eco-a-signoff` | `signoff run signoff/dpm_eco_a.toml --only logic,placement,bench,goals`: the database after ECO A against ECO A's RTL, its frozen items against the base, and its own bounds |
| `make eco-signoff`, `make eco-checks` | `signoff run signoff/dpm_eco.toml --record` on the ECO revision (ECO B's bounds against ECO A's result), and the own checks on it with their rows in signoff/pending under eco- |
| `make handoff` | the hand-off views of the base and the ECO revision into build/handoff/base and build/handoff/eco (merged GDS, top LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, netlists with and without supply pins, SPEF per corner, standalone SDC per mode, the partition's views, pin order, manifest with MD5s), each folder checked flat in sta; needs sign-off's extraction of every level |
| `make triage NAME=dpm` | sign-off's paths within 0.5 ns of failing, grouped by mode, corner, units and class, for the run records |
| `make eco-margins` | flat setup margin at ss of the paths through the ECO's cells, from and to its registers, and into each partition copy, against the whole design's (flow/scripts/eco_margins.tcl; a measurement for the run records) |
| `make arb-check` | the arbiter's unit testbench against the ECO revision's RTL (tests/eco), and its fault test |
| `make channel-check` | tracks used in the channels between banks, from the top's global route |
| `make sram-hold` | the SRAM's dout0 hold after clk0 rises, in ngspice on the kit's netlist of the macro at ff, tt and ss (model/sram_hold, about 35 minutes on two cores), whose shortest figures the specification states in section 2.3 |
| `make clean` | removes the flow's build folders |

Give build/ a link to a cache folder before a long run; the flow writes there.
