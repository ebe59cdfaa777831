# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

![ECO revision of the top, routed, run R019](runs/images/r019_eco_final.png)

## Status

Signed off. Run R019 ran `make signoff` to its end from a clean clone of
commit 402e59d in 2 hours 9 minutes: partition SIGNOFF PASS (27 checks), top
SIGNOFF PASS after its repair round (30 checks), ECO revision SIGNOFF PASS
(31 checks), and every own check passes on the base and on the ECO revision.
Its partition, top and repair-round files are identical to R015's and
R017's. The figures below come from R019 unless the row names another run.
The RTL is frozen at commit bc34d70.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 38,089 cells at all levels (synthesis: top 22,861 and 2 x 8,518) | sign-off size check, R019 |
| Starting utilization | 44% | 44.04% | utilization.py, R019 floorplan |
| Core aspect | about 1.5:1 | 1.54 (3072.3 x 1993.8 um) | sign-off figures, R019 |
| Flops behind clock gates | at least 90% | 99.7% flat (7,533 of 7,552); 100% in the partition | gated_share.py, R019 final databases |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.221 ns; top +0.096 ns after the repair round (-0.142 ns before it); flat +0.070 ns | sign-off and flat_timing.tcl, R019 |
| Hold at ss and ff | met | partition +0.169 ns; top +0.137 ns; flat +0.142 ns at ff_n40C_1v95 | sign-off and flat_timing.tcl, R019 |
| Clock insertion delay, flat | at most 3.5 ns | 2.995 ns (apb_pclk 2.214 ns; SRAM clock pins within 0.080 ns of their bank registers) | flat_clock.tcl, R019 |
| Routing congestion | no overflow, channels at most 60% | 0 overflow at 14.84% of the tracks | global route, R015 (R019 routed the same top) |
| Idle power over full-load power | at most 15% | 1.99% (0.874 mW idle, 43.97 mW at full load, standard cells at tt_025C_1v80) | idle_power.py, R019 |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.046%, VSS 0.051% (top 0.037% and 0.040%, partition 0.008% and 0.012%), with every met5 strap of the top taken as a supply pin | ir_total.py, R019 |
| DRC, LVS, antennas | clean | partition clean; top DRC clean (0 markers; density not checked), LVS clean with the partition judged by its own run, 0 antenna nets | R019 sign-off |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 in the partition, 16 of 16 at the top | scan-sim, R019 |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known | reset-sim, R019 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R019 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, after the repair round | R019 |
| ECO revision: cells added, cells moved | at most 150, at most 1% | 72 added, 2 removed, 31 resized, 0.04% moved | sign-off frozen check, R019 |
| ECO revision sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, setup +0.098 ns, hold +0.139 ns; own checks pass (flat setup +0.074 ns, clk insertion 3.000 ns, idle 2.00%) | R019 |

Open work: two mutants survive the bench in the partition (the inbound
stage_valid flop without reset, and the ring's busy term stuck at 1, which
keeps its clock gate open). By hand neither changes what the top's ports
show, but no tool has proved that and no test catches them. A third, the
stall flop without reset, is now caught by an extra run of the bench that
checks the partition's outputs just after the core reset asserts (partition
sign-off after R019, SIGNOFF PASS, 28 checks); as an extra bench it does not
count at a release, and its catch rests on the core_reset run's traffic
holding stall high at that moment. The two survivors of the top in earlier
runs are now proved equivalent by the mutation check. The rtl check proves
74 of 13,979 compare points only by random simulation.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; library cells only behind dpm_sram, dpm_icg, dpm_sync, dpm_rst_sync |
| tb/ | self-checking top-level bench, the bench's SRAM model, and the gate-level scan shift and reset benches (tb/gate) |
| model/ | Python reference model and the Murphi protocol models |
| constraints/ | SDC of both levels; one file per level, the mode set by DPM_MODE |
| flow/ | flow settings by level, floorplan, pin order, power grid, clock structure and hook scripts, and the own checks (flat.mk, targets.mk) |
| signoff/ | sign-off configurations (dpm_chan, dpm and the ECO revision dpm_eco) and the locked limits |
| eco/ | ECO A and B: RTL and bench patches, and the scripts that make them on the routed top |
| doc/ | specification, interface and design review |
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
| `make test` | the CI test: bench and mutants through signoff, the bench on the ECO revision's RTL and the arbiter's unit check, the model tests, both levels placed, `signoff run --early` on each level, the floorplan, scan, supply and clock-gate checks with their fault tests |
| `make bench` | `signoff run signoff/dpm.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the Murphi models (about five minutes) |
| `make place` | partition to clock tree and views, top to global placement |
| `make chan-finish`, `make top-finish` | a level through routing, fill and GDS |
| `make top-closure` | the top's repair round on the routed database (flow/scripts/closure_eco.tcl) against sign-off's extraction, to the final views and GDS of the flow variant closure, which sign-off judges; `make closure-round` runs the round alone on a routed top in build/ |
| `make signoff` | both levels from a clean checkout to GDS and the top's repair round, `signoff run --record` on each level (the partition's while the top is built), then the project's own checks (scan shift, four-state reset, flat timing and insertion, idle power, IR drop added, utilization, gated share flat); then the ECO revision, its sign-off and the same checks on it, the checks side by side (about two hours and ten minutes in R019) |
| `make eco` | the ECO revision: eco/*.patch applied to a copy of the sources in build/eco, that copy synthesised, and ECO A then ECO B (eco/eco_a.tcl, eco/eco_b.tcl, run by flow/scripts/eco_round.tcl) on the signed-off top's routed database, to the GDS of the flow variant eco |
| `make eco-signoff`, `make eco-checks` | `signoff run signoff/dpm_eco.toml --record` on the ECO revision, and the own checks on it with their rows in signoff/pending under eco- |
| `make arb-check` | the arbiter's unit testbench against the ECO revision's RTL (tests/eco), and its fault test |
| `make channel-check` | tracks used in the channels between banks, from the top's global route |
| `make clean` | removes the flow's build folders |

Give build/ a link to a cache folder before a long run; the flow writes there.
