# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

![Top level routed, run R012](runs/images/r012_top_routed.png)

## Status

The design is **not signed off**. `make signoff` has run once as one command,
from a clean clone of commit 6176977 (run R012): both levels from synthesis to
GDS, `signoff run` on each in both modes at the three corners, and the
project's own checks. The partition `dpm_chan` gives SIGNOFF PASS (28 checks).
The top `dpm` gives SIGNOFF FAIL with 26 checks passing, setup +0.111 ns and
hold +0.144 ns; its misses are three antenna nets, one APB clock leaf at
163.9 ps (limit 150 ps), the slew of scan_out[11] (1.616 ns, limit 1.5 ns) and,
among the own checks, flat timing (-0.43 ns from seq0_stat_valid into a clock
gate of u_chan0). The repair round on the routed top (`make top-closure`, written after that
run) cleared the antenna and clock misses in one form and the slew miss in
another, on the same database. Its router breaks nets of the clock trunk,
however, so flat timing could not be judged on either result, and the round
is not yet part of `make signoff` (runs/r012_make_signoff.rst). Every miss
stands in signoff/pending. The RTL is frozen at commit bc34d70 (tag
rtl-freeze); from the freeze on, an RTL change needs a reason from a report, a
review or a failing test, written in its commit and in runs/. The figures below come from the run records in runs/, each of
which names its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 39,897 at TRACK_DEPTH 16 (synthesis: top 22,861 and 2 x 8,518) | sign-off size check, R012 |
| Starting utilization | 44% | 44.04% | utilization.py, R012 floorplan |
| Core aspect | about 1.5:1 | 1.54 (3072.3 x 1993.8 um) | check_floorplan.py, R012 |
| Flops behind clock gates | at least 90% | 99.7% flat (7,533 of 7,552); 100% in the partition | gated_share.py, R012 final databases |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | partition +0.035 ns; top +0.111 ns; flat -0.430 ns (seq0_stat_valid into u_chan0's ring clock gate) | sign-off and flat_timing.tcl, R012 |
| Hold at ss and ff | met | partition +0.156 ns; top +0.144 ns; flat +0.144 ns at ff_n40C_1v95 | sign-off and flat_timing.tcl, R012 |
| Clock insertion delay, flat | at most 3.5 ns | 3.028 ns (apb_pclk 2.247 ns; SRAM clock pins within 0.099 ns of their bank registers) | flat_clock.tcl on R012 |
| Routing congestion | no overflow, channels at most 60% | 0 overflow, busiest channel 29.1% of its tracks (c2') | runs/r012 |
| Idle power over full-load power | at most 15% | 1.99% (0.88 mW idle, 44.4 mW at full load, standard cells at tt_025C_1v80) | idle_power.py on R012 |
| Static IR drop per rail, both levels added | 2.5% (1.75% top, 0.75% partition) | VDD 0.046%, VSS 0.048% (top 0.038% and 0.040%, partition 0.008%), with every met5 strap of the top taken as a supply pin | ir_total.py on R012 |
| DRC, LVS, antennas | clean | partition clean; top DRC clean (0 markers; density not checked) and LVS clean, the partition inside judged by its own run; 3 antenna nets at the top | R012 sign-off |
| Scan shift, every chain | all chains shift | 16 of 16 flat, 2 of 2 in the partition, 16 of 16 at the top | scan-sim on R012 |
| Control outputs after reset (four-state) | none unknown | 20 of 20 known | reset-sim on R012 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R012 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; antenna, clocks and electrical miss, and slack and record fail only on a stale pending row and on figures that moved since R010 | R012 |

Open work, in order: a repair round whose router leaves the clock trunk whole
(with its double-width rule taken off, one trunk net still came out open) and
whose antenna step converges; a new `make signoff` as one command, which
also tries the placement hook's buf_4 port buffers against the flat-timing
miss; then the round inside `make signoff`. The ECOs A and B have not
started. signoff/pending lists each open item with its figure and cause.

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
