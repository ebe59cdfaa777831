# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

<img src="runs/images/r020_base_small.png" alt="Base revision of the top, routed, runs R020 to R022" width="480">

## Status

Release 1.0 is commit f4fe75f, built and signed off by run R022:
`make release` as one command, from a clean clone at THREADS=8 with an empty
HOME, in 5 h 21 min. Every level gives SIGNOFF PASS under the release bars,
and every own check of that release passes (runs/r022_release_run.rst). The
RTL is frozen at commit bc34d70. The figures in the table below are R022's.

Release 1.1 is not yet made. Since 1.0, the sources changed as follows, and
no `make release` has run on them:

- `make budget-check` times both levels flat and holds every pin of both
  partition copies to the partition's port budgets. R022's routed top used up
  to 1.94 ns more than the first release's budgets allowed (part entry, the
  formatter ports, scan_in, the shift-mode reset, and hold on registered
  outputs), unseen because the partition had time to spare. The partition's
  budgets were derived again from those figures (specification, section 9.4);
  R022's top and partition netlist meet them, and a partition built with them
  gave SIGNOFF PASS (runs R023 and R025). The base is therefore rebuilt in
  release 1.1, with the same RTL.
- The top's and the ECO revision's sign-off and the hand-off read new views
  of the partition (`make chan-views`), whose checks are measured with the
  derates over the data and clock edges, clock gate enables included. The
  flow's write_timing_model views were up to 0.56 ns optimistic at a partition
  pin (0.73 ns on an ECO trial's grant); the new views agree with flat timing
  within 3 ps at the inputs and 43 ps at the outputs (run R023,
  `make view-compare`). R022's base top gives +0.133 ns setup and +0.146 ns
  hold through them, as through the old views.
- The ECO rounds time the partition with a view that states its budgets, and
  ECO A sizes channel 1's grant return and level repeaters. On R022's base,
  ECO A then keeps every budget, channel 1's grant with +0.763 ns where the
  base has +0.427 ns and R022's ECO revision missed it (run R024); ECO A adds
  50 cells and moves 42 (0.05%), ECO B adds 19.
- `make release` ends with `make handoff` on its own build.
- The top's flow and repair round time the partition's setup through the same
  budget view, written by `make chan-abstract`, so that their repair holds
  every partition pin to its budget. A rebuilt base (run R026, not a release
  run) passes the budget check in all four runs, with channel 1's
  lane_req_bank[1] at +0.745 ns where R025's top, timed through the flow
  view, missed by 0.430 ns; its top gives SIGNOFF PASS (31 checks, setup
  +0.130 ns, hold +0.150 ns).
- The repair and ECO rounds set the platform's dont-use list, which their
  repair had ignored: R026's first repair round put a probe cell with a met5
  shape on a supply strap. The partition's sign-off configuration now holds
  the port budgets of specification 9.4, which CI's early check asked for.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload, R021 and R022 |
| Mid-sector formatter stalls | none | 0 | bench run test=workload, R021 and R022 |
| Size | about 36,000 cells (estimate) | 22,861 at the top and 8,518 in each partition copy at synthesis, 39,897 in all | sign-off size check, R021 and R022 |
| Outline | die at most 6,240,000 um2 | 6,236,570 um2 (3092.8 x 2016.5 um); core 3072.3 x 1993.8 um, aspect 1.54 | sign-off figures, R021 and R022 |
| Starting utilization | 44% | 44.04% | utilization.py, R021 and R022 |
| Flops behind clock gates | at least 90% | 99.7% flat (7,533 of 7,552); 100% in the partition | gated_share.py, R021 and R022 |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.221 ns; top +0.133 ns after the repair round; flat +0.108 ns; ECO revision +0.139 ns | sign-off and flat_timing.tcl, R021 and R022 |
| Hold at ss and ff | met | partition +0.169 ns; top +0.146 ns; flat +0.150 ns at ff_n40C_1v95; ECO revision +0.145 ns | sign-off and flat_timing.tcl, R021 and R022 |
| Clock insertion delay, flat | at most 3.5 ns | 2.993 ns at ss (apb_pclk 2.214 ns), 1.112 ns at ff | flat_clock.tcl, R021 and R022 |
| Routing congestion | no overflow, channels at most 60% | 0 overflow at 14.84% of the tracks | global route, R020 (same database in R021 and R022) |
| Idle power over full-load power | at most 15% | 1.99% | idle_power.py, R021 and R022 |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.221%, VSS 0.235% (top 0.213% and 0.224%, partition 0.008% and 0.012%), fed only at the met5 strap ends on the west and east edges | sign-off ir and ir_total.py, R021 and R022 |
| DRC, LVS, antennas | clean | partition, base top and ECO revision clean (density not checked) | sign-off, R021 and R022 |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 partition, 16 of 16 top | scan-sim, R021 and R022 |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known | reset-sim, R021 and R022 |
| Macros, partitions, pins on the final top | as placed | held on base and ECO revision | macros-final, R021 and R022 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; under --release 28 | R022 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, after the repair round; under --release 31 | R022 |
| ECO A alone on the base | at most 150 cells added, 1% moved, equivalent to its RTL, clock tree frozen | 57 added, 0 removed, 19 resized, 8 moved (0.025%); equivalent to the RTL with ECO A's patch; clock tree unchanged but its 6 new flops | dpm_eco_a (logic, placement, bench, goals), R021 and R022 |
| ECO B on ECO A's result | same | 23 added, 2 removed, 0 resized, 0 moved; clock tree unchanged but its 6 new flops | dpm_eco, R021 and R022 |
| ECO revision sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (setup +0.139 ns, hold +0.145 ns, 314,658 um2, 97.8 mW); under --release 32 | R022 |

Open work:

- Release 1.1 has not been built: `make release` from a clean clone, at
  THREADS=8, is the remaining step. R026 rebuilt the base and its ECO
  revision from these sources outside a release run: SIGNOFF PASS on the
  partition and the top, and on the ECO revision 31 checks passed with only
  record failing, for want of the figures that --record writes. ECO A added
  50 cells and moved 15, ECO B added 19; every pin kept its budget (channel
  1's grant +0.231 ns), and the worst flat path through the ECO's cells has
  +0.751 ns, into a partition pin +0.438 ns, against +0.135 ns for the
  base's worst path (runs/r026_budget_view_base.rst).
- The partition's sign-off views can be up to 51 ps optimistic at its
  outputs in setup and 35 ps in hold (R026; 44 ps and 43 ps on R022's base),
  because a view lumps the partition's internal wire into its pin capacitance
  and drives the top's net from a table. Every pin over 20 ps is an output
  with 7.4 ns or more of setup slack. The integration notes ask for 60 ps of
  margin at the partition outputs where the chip reads the views.
- The top's own hand-off Liberty is still write_timing_model's, without the
  derates on its checks, and is for planning only.
- The smallest budget margins on R022's top were rx_data hold (+0.035 ns)
  and rx_ready and scan_in setup (+0.08 ns) with the budgets tried first; the
  committed budgets give them 0.1 to 0.3 ns more, and a rebuilt top may move
  them.
- Mutants of the partition: 31 (u_rx.stage_valid never reset) survives every
  bench, because the inbound stage clears at the first clock edge inside
  every legal core reset and reaches no port before it. 101 (the ring's busy
  term stuck at 1, which keeps its clock gate open) and 103 (stall never
  reset) show only inside the design, which the sign-off does not let the
  main bench reach; the extra bench catches both, and 91, but it does not
  count at a release. The release bars pass (main bench 29 of 30, and 18 of
  20 in control logic, R021). At the top, 93 and 106 survive because their proofs
  do not finish in time; earlier runs proved them equivalent.
- The rtl check leaves 76 of 13,944 compare points of the top (76 of 13,962
  in ECO A, 74 of 13,979 in the ECO revision) to 20,000 cycles of random
  simulation rather than a proof (R021).
- Four logic cells of the APB slave and the order queue lie inside channel
  keep-outs at the channel mouths after the repair round (macros-final lists
  them). The placement-stage rule holds.
- The ECO round extracts the routed top once in its own session to size the
  routed paths, and an extraction rewrites the wires it measures (it broke
  the next round's routing when it came last, see R021); sign-off's DRC, LVS
  and routing checks judge each result. Its antenna buffers are collected by
  name, so round B also frees round A's antenna buffers for legalisation
  (none moved in R021).

## Hand-off views

`make handoff` writes the views of the base and of the ECO revision into
build/handoff/base and build/handoff/eco and checks each folder flat in sta
(every endpoint constrained, every constraint matched, every file present and
as in its manifest). It needs sign-off's extraction of every level under
build/signoff. The top's LEF carries the antenna areas of the cells on each
pin's net; the 28 write data bits that the top leaves unread carry none.
In R021 both folders passed their check (23 files each; the base's at commit 4be692e, the ECO revision's at 0e543d3, which gave it its own list of unread inputs). The integration datasheet (doc/integration.rst) describes them.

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
