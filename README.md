# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

![Top level routed, run R013](runs/images/r013_top_routed.png)

## Status

The design is **not signed off**. In run R013 both levels were rebuilt from
synthesis on a clean machine with the level targets of the Makefile, from
commit 569e844, and signed off; `make signoff` did not run as one command.
The partition `dpm_chan` gives SIGNOFF PASS. The top `dpm` gives
SIGNOFF OPEN, with 28 checks passing. Its misses are 6 antenna nets left by the flow's diode rounds (five
of them into pins of u_chan1) and output setup in func mode at ss_100C_1v60,
-0.061 ns on three scan_out ports whose paths end in about 1.1 mm of wire
buffers. Among the own checks only flat timing fails, by -0.170 ns from
scan_in[1] into u_chan0's first scan flop. Each miss stands in
signoff/pending. R012's clock slew and port slew
misses are gone (a leaf slew guard after the tree, port buffers beside their
pins). The repair round on the routed top (`make top-closure`) repaired the
port paths with repeaters, but its antenna rounds did not converge and left
two nets of the clock trunk open, so it stays outside `make signoff`
(runs/r013_repair_round.rst). The RTL is frozen at commit bc34d70 (tag
rtl-freeze); from the freeze on, an RTL change needs a reason from a report,
a review or a failing test, written in its commit and in runs/. The figures
below come from the run records in runs/, each of which names its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 39,897 at TRACK_DEPTH 16 (synthesis: top 22,861 and 2 x 8,518) | sign-off size check, R013 |
| Starting utilization | 44% | 44.04% | utilization.py, R013 floorplan |
| Core aspect | about 1.5:1 | 1.54 (3072.3 x 1993.8 um) | sign-off figures, R013 |
| Flops behind clock gates | at least 90% | 99.7% flat (7,533 of 7,552); 100% in the partition | gated_share.py, R013 final databases |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.035 ns; top +0.049 ns to registers and partition pins, -0.061 ns at three scan_out ports in func mode; flat -0.170 ns (scan_in[1] into u_chan0's first scan flop) | sign-off and flat_timing.tcl, R013 |
| Hold at ss and ff | met | partition +0.156 ns; top +0.108 ns; flat +0.121 ns at ff_n40C_1v95 | sign-off and flat_timing.tcl, R013 |
| Clock insertion delay, flat | at most 3.5 ns | 3.033 ns (apb_pclk 2.252 ns; SRAM clock pins within 0.108 ns of their bank registers) | flat_clock.tcl on R013 |
| Routing congestion | no overflow, channels at most 60% | 0 overflow, busiest channel 26.7% of its tracks (c2') | channel-check, R013 |
| Idle power over full-load power | at most 15% | 1.99% (0.88 mW idle, 44.4 mW at full load, standard cells at tt_025C_1v80) | idle_power.py on R013 |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.046%, VSS 0.048% (top 0.037% and 0.040%, partition 0.008%), with every met5 strap of the top taken as a supply pin | ir_total.py on R013 |
| DRC, LVS, antennas | clean | partition clean; top DRC clean (0 markers; density not checked) and LVS clean, the partition inside judged by its own run; 6 antenna nets at the top | R013 sign-off |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 in the partition, 16 of 16 at the top | scan-sim on R013 |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known | reset-sim on R013 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R013 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; antenna (6 nets) and slack (output setup -0.061 ns) are open | R013 |

Open work, in order: a repair round that keeps the clock trunk whole through
its antenna steps and whose antenna steps converge (on R013 they left 4 nets
and opened two trunk nets); output setup on the scan_out ports, where the
chain's last flop lies about 1.7 mm from its pin; flat setup on scan_in[1]
into u_chan0; then `make signoff` as one command with the round inside it.
The ECOs A and B have not started. signoff/pending lists each open item with its figure and cause.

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
| `make top-closure` | the top's repair round on the routed database (flow/scripts/closure_eco.tcl) against sign-off's extraction, to the final views and GDS of the flow variant closure; not yet part of `make signoff`; `make closure-round` runs the round alone on a routed top in build/ |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each (the partition's while the top is built), then the project's own checks (scan shift, four-state reset, flat timing and insertion, idle power, IR drop added, utilization, gated share flat) |
| `make channel-check` | tracks used in the channels between banks, from the top's global route |
| `make clean` | removes the flow's build folders |

Give build/ a link to a cache folder before a long run; the flow writes there.
