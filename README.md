# caryatid-dpm

The dual-actuator data path manager of a multi-actuator hard-disk controller, in
SystemVerilog, taken through OpenROAD-flow-scripts on sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz. It splits host commands
at interleaved LBA band boundaries into parts for two actuators, moves sector data
between two formatter channels and a 64-bit host port through a 16 KB word-interleaved
buffer, checks and generates a CRC-32 per sector, and returns completions in
submission order. The channel port is hardened once as the partition `dpm_chan` and
placed twice; everything else is the top level `dpm`.

![Top level after detailed placement, run R004](runs/images/r004_top_placed.png)

## Status

The design is **not signed off**. The RTL, bench, models, constraints and the flow
through placement of both levels exist, with a trial clock tree and global route at
the top; the partition has been routed to GDS once and judged by a full sign-off
run. The top's routing and the first full sign-off of both levels in both modes are
the next work. The figures below come from the run records in runs/ (each names its
run) and from the bench at the same commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained host rate, dual read | at least 0.95 beat per cycle | 0.9989 | bench run test=workload |
| Mid-sector formatter stalls | none | 0 | bench run test=workload |
| Size | about 36,000 cells (estimate) | 39,988 (TRACK_DEPTH 16) | runs/r004 |
| Starting utilization | 44% | 44.1% | runs/r004, floorplan check |
| Core aspect | about 1.5:1 | 1.54 (3072.8 x 1996.5 um) | runs/r004 |
| Flops behind clock gates | at least 90% | 99.6% top, 100% partition, 99.7% flat | gated_share.py on the R004 databases |
| Setup at ss_100C_1v60, 13.333 ns, OCV | met | open: -0.32 ns placed (top), +0.37 ns (partition) | runs/r004 |
| Hold at ss and ff | met | open: not yet judged after routing | |
| Clock insertion delay | at most 3.5 ns | open: 7.64 ns with the stock trial tree, 4.69 ns with a trunk trial; partition 1.28 ns with its rebuilt tree | runs/r004, r005, r006, r008 |
| Routing congestion | no overflow, channels at most 60% | 0 overflow at global route; busiest channel 26.7% of its tracks | runs/r004 (channel_tracks.py) |
| Idle power over full-load power | at most 15% | not yet run | |
| Static IR drop per rail | 2.5% (1.75% top, 0.75% partition) | not yet run | |
| DRC, LVS, antennas | clean | partition: clean (signoff runs R005 and R008); top: not yet routed | runs/r005, r008 |
| Partition sign-off | SIGNOFF PASS | FAIL (R008): 18 checks pass, clocks and slack at every corner among them; the final netlist could not be read (a cell and a net of the clock script shared names, since fixed), partial parasitics on its trunk nets, and the clk port drives the gates with no buffer | runs/r008 |

Open work, in order: a buffer at the partition's clock pin and a sign-off run of
the partition with the renamed clock nets (R008); the scripted clock trunk and root gates at the top (the
stock tree misses the insertion budget by 4 ns, a trunk trial by 1.2 ns), routing and
GDS of the top, and the first full `signoff run` of both levels in both modes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; library cells only behind dpm_sram, dpm_icg, dpm_sync, dpm_rst_sync |
| tb/ | self-checking top-level bench and the bench's SRAM model |
| model/ | Python reference model and the Murphi protocol models |
| constraints/ | SDC of both levels; one file per level, the mode set by DPM_MODE |
| flow/ | flow settings by level, floorplan, pin order, power grid and hook scripts |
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
| `make channel-check` | tracks used in the channels between banks, from the top's global route |
| `make clean` | removes the flow's build folders |

Give build/ a link to a cache folder before a long run; the flow writes there.
