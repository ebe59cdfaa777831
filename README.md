# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

<img src="runs/images/r027_eco_final.png" alt="ECO revision of the top, routed, release 1.1 (run R027)" width="480">

## Status

Release 1.1 is commit d5b0b3d, built and signed off by run R027: `make
release` as one command, from a clean clone at THREADS=8 with an empty HOME,
in 4 h 54 min. Every level gives SIGNOFF PASS with --record and under the
release bars, every own check of both revisions passes, the partition budget
check among them, and both hand-off folders pass their check
(runs/r027_release_run.rst). The RTL is frozen at commit bc34d70. The
figures in the table below are R027's. Release 1.0 is commit f4fe75f (run
R022).

Release 1.1 changes no target, locked limit or RTL. From 1.0, it changes the
following:

- The partition's port budgets (specification, section 9.4) were derived
  again from what the routed tops take: R022's top used up to 1.94 ns more
  than the first budgets allowed (part entry, formatter ports, scan_in, the
  shift-mode reset, hold on registered outputs), unseen because the partition
  had time to spare (run R023).
- `make budget-check`, an own check of both revisions, times both levels
  flat and holds every pin of both partition copies to those budgets, func
  and shift, setup at ss and hold at ff, from each copy's mean register clock
  arrival. In R027 every pin keeps its budget on both revisions (closest:
  base +0.213 ns setup at u_chan1/stat_valid and +0.044 ns hold at
  u_chan0/stat_error; channel 1's grant +1.165 ns on the base and +0.231 ns on
  the ECO revision, where R022's missed by 0.57 ns).
- The top's flow, its repair round and the ECO rounds time the partition's
  setup through a budget view that states those budgets, so their repair
  keeps them (R024, R026). ECO A sizes channel 1's grant return and level
  repeaters against it.
- The top's and the ECO revision's sign-off and the hand-off read sign-off
  views of the partition (`make chan-views`), with checks measured in its
  netlist with the derates and the driven edge, clock gate enables included.
  The flow's write_timing_model views had been up to 0.56 ns optimistic
  (R023). `make view-compare` measures every pin against flat timing: in
  R027 the views are within 51 ps in setup and 35 ps in hold, on both
  revisions (see Open work).
- The repair and ECO rounds set the platform's dont-use list, and `make
  release` ends with `make handoff` on its own build.

| Target | Limit | Measured (R027) | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 22,861 at the top and 8,518 in each partition copy at synthesis, 39,897 in all | sign-off size check |
| Outline | die at most 6,240,000 um2 | 6,236,570 um2 (3092.8 x 2016.5 um); core 3072.3 x 1993.8 um, aspect 1.54 | sign-off figures |
| Starting utilization | 44% | 44.04% | utilization.py |
| Flops behind clock gates | at least 90% | 99.7% flat (7,533 of 7,552; ECO revision 7,543 of 7,564); 100% in the partition | gated_share.py |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.254 ns; top +0.130 ns after the repair round; flat +0.135 ns; ECO revision +0.108 ns, flat +0.113 ns | sign-off and flat_timing.tcl |
| Hold at ss and ff | met | partition +0.061 ns; top +0.150 ns; flat +0.150 ns at ff_n40C_1v95; ECO revision +0.138 ns | sign-off and flat_timing.tcl |
| Partition port budgets at both copies' pins | every pin kept | base: setup +0.213 ns (u_chan1/stat_valid), shift setup +1.299 ns, hold +0.044 ns (u_chan0/stat_error); ECO revision: the same worst pins, shift setup +1.270 ns, channel 1's grant +0.231 ns and lane_req_bank[1] +0.419 ns | budget_check.tcl |
| Clock insertion delay, flat | at most 3.5 ns | 3.043 ns at ss (apb_pclk 1.854 ns); ECO revision 3.041 ns (apb_pclk 1.885 ns) | flat_clock.tcl |
| Routing congestion | no overflow, channels at most 60% | 0 overflow at 14.93% of the tracks; channels at most 25.8% (`make channel-check` on the release build, after the run) | global route; channel_tracks.py |
| Idle power over full-load power | at most 15% | 1.83% (ECO revision 1.85%) | idle_power.py |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.224%, VSS 0.234% (top 0.214% and 0.224%, partition 0.010% each); ECO revision the same, fed only at the met5 strap ends on the west and east edges | sign-off ir and ir_total.py |
| DRC, LVS, antennas | clean | partition, base top and ECO revision clean (density not checked) | sign-off |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 partition, 16 of 16 top, both revisions | scan-sim |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known, both revisions | reset-sim |
| Macros, partitions, pins on the final top | as placed | held on base and ECO revision | macros-final |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; under --release 28 | signoff |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, after the repair round (314,517 um2, 98.05 mW); under --release 31 | signoff |
| ECO A alone on the base | at most 150 cells added, 1% moved, equivalent to its RTL, clock tree frozen | 50 added, 0 removed, 42 resized, 15 moved (0.046%); equivalent to the RTL with ECO A's patch; clock tree unchanged but its 6 new flops | dpm_eco_a (logic, placement, bench, goals) |
| ECO B on ECO A's result | same | 19 added, 3 removed, 0 resized, 0 moved; clock tree unchanged but its 6 new flops | dpm_eco |
| ECO paths, flat setup at ss | no less than the base's worst path (+0.135 ns) | through the ECOs' cells +0.751 ns, into u_chan0 / u_chan1 pins +0.463 / +0.438 ns | eco_margins.tcl |
| ECO revision sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (setup +0.108 ns, hold +0.138 ns, 315,981 um2, 98.14 mW); under --release 32 | signoff |

Open work:

- The partition's sign-off views are up to 51 ps optimistic against flat
  timing at its outputs in setup (u_chan1/lane_req_wdata[7], 7.9 ns of
  slack) and 35 ps in hold (u_chan0/tx_data[31]), on both revisions of R027,
  because a view lumps the partition's internal wire into its pin capacitance
  and drives the top's net from a table. Every pin over 20 ps is an output
  (5 in setup, 19 in hold on the base and 20 on the ECO revision); the
  inputs agree within 11 ps, channel 1's grant within 2 ps. The integration notes ask for
  60 ps of margin at the partition outputs where the chip reads the views.
- The ECO revision's worst flat path (+0.113 ns) is the base's own
  host_wr_valid path into host lane 0's clock gate, 22 ps below the base's
  +0.135 ns: nets that the ECO rounds routed again beside two of its
  repeater nets add about 3 fF of coupling to each (runs/r027_release_run.rst).
  It is no ECO path and it passes.
- The top's own hand-off Liberty is still write_timing_model's, without the
  derates on its checks, and is for planning only.
- The closest budget margins are the status inputs' hold (+0.044 ns at
  u_chan0/stat_error) and the registered outputs' hold (+0.063 ns at
  u_chan0/ring_chan_done[5]); a rebuilt top may move them.
- Mutants of the partition: 31 (u_rx.stage_valid never reset) survives every
  bench, because the inbound stage clears at the first clock edge inside
  every legal core reset and reaches no port before it. 101 (the ring's busy
  term stuck at 1, which keeps its clock gate open) and 103 (stall never
  reset) show only inside the design, which the sign-off does not let the
  main bench reach; the extra bench catches both, and 91, but it does not
  count at a release. The release bars pass (main bench 96.7%, control logic
  90%, R027). At the top, 93 and 106 survive because their proofs do not
  finish in time; earlier runs proved them equivalent.
- The rtl check leaves 76 of 13,940 compare points of the top (76 of 13,958
  in ECO A, 74 of 13,975 in the ECO revision) to 20,000 cycles of random
  simulation rather than a proof (R027).
- Two cells lie inside channel keep-outs after the repair round in R027, an
  APB read data flop (u_apb/apb_prdata[25]) and a clock load cell
  (clkload54), at the south channel mouth, and seven in the ECO revision,
  six of them ECO B's CHAN_STATUS decode cells and write data flops, placed
  beside their anchor cells in the APB slave (macros-final lists them; four
  in R021). The placement-stage rule holds.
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
pin's net; the 28 write data bits that the top leaves unread carry none.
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
| `make test` | the CI test: bench and mutants through signoff, the bench on the ECO revision's RTL and the arbiter's unit check, the model tests, both levels placed, `signoff run --early` on each level, the floorplan, scan, supply and clock-gate checks with their fault tests, and the fault tests of the path triage and pin antenna scripts |
| `make bench` | `signoff run signoff/dpm.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the Murphi models (about five minutes) |
| `make place` | partition to clock tree and views (its budget view among them, which the top times setup through), top to global placement |
| `make chan-finish`, `make top-finish` | a level through routing, fill and GDS |
| `make top-closure` | the top's repair round on the routed database (flow/scripts/closure_eco.tcl) against sign-off's extraction, to the final views and GDS of the flow variant closure, which sign-off judges; `make closure-round` runs the round alone on a routed top in build/ |
| `make signoff` | both levels from a clean checkout to GDS and the top's repair round, `signoff run --record` on each level (the partition's while the top is built, then its views), ECO A and ECO B built beside the top's sign-off and the project's own checks on the base (scan shift, four-state reset, flat timing, partition budgets, view against flat, insertion, idle power, IR drop added, utilization, gated share flat, floorplan on the final top), ECO A's proof and bounds beside ECO B, then the ECO revision's sign-off and the same own checks on it, at THREADS=8 for the flows (a run repeats exactly at a fixed count) |
| `make release` | `make signoff` with `signoff run --release` on each level of that build, each into build/signoff/release_NAME as soon as the level's recorded run has ended (the partition's and the top's beside the ECO rounds, the ECO revision's beside its recorded run), then `make handoff`; every level must pass under the bars, every own check and both hand-off folders must pass |
| `make chan-views` | the partition's sign-off timing views at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80 from its sign-off netlist and extraction (flow/scripts/signoff_views.tcl, view_liberty.py), which the top's and the ECO revision's sign-off and the hand-off read; `make signoff` runs it after the partition's sign-off |
| `make budget-check` | both levels flat, every pin of both partition copies against the partition's port budgets in func and shift mode, setup at ss and hold at ff, with its fault test (an own check of both revisions) |
| `make view-compare` | every partition pin's slack through the partition's views against flat timing, setup at ss and hold at ff (a measurement for the run records, among the own checks) |
| `make eco` | the ECO revision: eco/*.patch applied to copies of the sources in build/eco (both patches) and build/eco_a (ECO A alone), both synthesised; ECO A (eco/eco_a.tcl) on the repaired top in the flow variant eco_a, then ECO B (eco/eco_b.tcl) on its routed result in the flow variant eco, each round by flow/scripts/eco_round.tcl from its start's extraction at both corners, timing the partition with its budget view (flow/scripts/budget_view.py) |
| `make eco-a-signoff` | `signoff run signoff/dpm_eco_a.toml --only logic,placement,bench,goals`: the database after ECO A against ECO A's RTL, its frozen items against the base, and its own bounds |
| `make eco-signoff`, `make eco-checks` | `signoff run signoff/dpm_eco.toml --record` on the ECO revision (ECO B's bounds against ECO A's result), and the own checks on it with their rows in signoff/pending under eco- |
| `make handoff` | the hand-off views of the base and the ECO revision into build/handoff/base and build/handoff/eco (merged GDS, top LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, netlists with and without supply pins, SPEF per corner, standalone SDC per mode, the partition's views, pin order, manifest with MD5s), each folder checked flat in sta; needs sign-off's extraction of every level |
| `make triage NAME=dpm` | sign-off's paths within 0.5 ns of failing, grouped by mode, corner, units and class, for the run records |
| `make eco-margins` | flat setup margin at ss of the paths through the ECO's cells, from and to its registers, and into each partition copy, against the whole design's (flow/scripts/eco_margins.tcl; a measurement for the run records) |
| `make arb-check` | the arbiter's unit testbench against the ECO revision's RTL (tests/eco), and its fault test |
| `make channel-check` | tracks used in the channels between banks, from the top's global route |
| `make clean` | removes the flow's build folders |

Give build/ a link to a cache folder before a long run; the flow writes there.
