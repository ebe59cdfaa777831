# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

![Top level routed, run R010](runs/images/r010_top_routed.png)

## Status

The design is **not signed off**. Both levels have been taken to GDS and judged by
a full `signoff run` in both modes at the three corners: the partition `dpm_chan`
gives SIGNOFF PASS (run R009), the top `dpm` gives SIGNOFF FAIL (run R010), and
every miss stands in signoff/pending. The RTL is frozen at commit bc34d70 (tag
rtl-freeze): the last bench finding changed it after R010, and a top built from
the frozen RTL and the fixed constraints has not been signed off yet. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in runs/. The figures below come from the run
records in runs/, each of which names its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 40,090 at TRACK_DEPTH 16 (synthesis: top 23,054 and 2 x 8,518) | sign-off size check, R009 and R010 |
| Starting utilization | 44% | 44.05% | utilization.py, R010 floorplan |
| Core aspect | about 1.5:1 | 1.54 (3072.3 x 1993.8 um) | check_floorplan.py, R010 |
| Flops behind clock gates | at least 90% | 99.75% flat (7,533 of 7,552); 100% in the partition | gated_share.py, R010 final databases |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.244 ns; top missed in func on scan ports only (-2.09 ns), fixed in the constraints since | runs/r009, r010 |
| Hold at ss and ff | met | partition +0.161 ns; top +0.137 ns at ff_n40C_1v95, +0.137 ns flat | runs/r009, r010 |
| Clock insertion delay, flat | at most 3.5 ns | 3.021 ns (registers 2.64 to 3.02 ns, partitions included, SRAM clock pins 2.72 to 2.84 ns) | flat_clock.tcl on R010 |
| Routing congestion | no overflow, channels at most 60% | 0 overflow, busiest channel 26.4% of its tracks | runs/r010 |
| Idle power over full-load power | at most 15% | 1.88% (0.80 mW idle, 42.6 mW at full load, standard cells at tt_025C_1v80) | idle_power.py on R010 |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.046%, VSS 0.052% (top 0.040%, partition 0.012% on VSS), with every met5 strap of the top taken as a supply pin | ir_total.py on R009 and R010 |
| DRC, LVS, antennas | clean | partition clean (R009); top DRC clean (236 rules, 0 markers; density not checked), LVS clean, the partition inside judged by its own run | runs/r009, r010 |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 in the partition, 16 of 16 at the top | scan-sim on R010 |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known | reset-sim on R010 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/r009 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack (scan ports), clocks (APB tree slew) and electrical fail; crossings, lvs and levels failed for reasons since settled and pass when judged again on the same layout | runs/r010 |

Open work, in order: scan port budgets derived again between the levels (the
partition keeps 4.5 ns outside its scan_in, less than the top's 10 ns) and the
partition rebuilt, a new top build from the frozen RTL and fixed constraints, the APB clock tree's slew, the test_mode
net and the few port and SRAM output nets that break the slew and capacitance
limits, then the next full sign-off,
which `make signoff` runs from a clean checkout (not yet run as one command) and
whose last violations are to be fixed by a scripted ECO stage on the routed
database. signoff/pending lists each open item with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; library cells only behind dpm_sram, dpm_icg, dpm_sync, dpm_rst_sync |
| tb/ | self-checking top-level bench, the bench's SRAM model, and the gate-level scan shift and reset benches (tb/gate) |
| model/ | Python reference model and the Murphi protocol models |
| constraints/ | SDC of both levels; one file per level, the mode set by DPM_MODE |
| flow/ | flow settings by level, floorplan, pin order, power grid, clock structure and hook scripts, and the own checks (flat.mk, targets.mk) |
| signoff/ | sign-off configurations and the locked limits |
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
| `make test` | the CI test: bench and mutants through signoff, the model tests, both levels placed, `signoff run --early` on each level, the floorplan, scan, supply and clock-gate checks with their fault tests |
| `make bench` | `signoff run signoff/dpm.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the Murphi models (about five minutes) |
| `make place` | partition to clock tree and views, top to global placement |
| `make chan-finish`, `make top-finish` | a level through routing, fill and GDS |
| `make top-closure` | the top's repair round on the routed database (flow/scripts/closure_eco.tcl) against sign-off's extraction, to the final views and GDS of the flow variant closure |
| `make signoff` | both levels from a clean checkout to GDS, the top's repair round, `signoff run --record` on each (the partition's while the top is built), then the project's own checks (scan shift, four-state reset, flat timing and insertion, idle power, IR drop added, utilization, gated share flat) |
| `make channel-check` | tracks used in the channels between banks, from the top's global route |
| `make clean` | removes the flow's build folders |

Give build/ a link to a cache folder before a long run; the flow writes there.
