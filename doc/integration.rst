.. ------------------------------------------------------------------
.. integration.rst
.. Integration datasheet of the data path manager
.. ------------------------------------------------------------------

===================================================
Dual-Actuator Data Path Manager: Integration
===================================================

1 Design
========

The data path manager is delivered as one hard macro, ``dpm``, for sky130 with
sky130_fd_sc_hd cells. It contains eight sky130_sram_2kbyte_1rw1r_32x512_8
macros and two placed copies of the hardened partition ``dpm_chan`` (u_chan0
on the west, u_chan1 mirrored on the east), all merged into its layout. The
core runs at 75 MHz on clk and the APB slave at 40 MHz on apb_pclk,
asynchronous to clk. Both clocks run at 25 MHz in scan shift.

Two revisions are delivered. The base revision keeps plain round-robin bank
arbitration. The ECO revision adds ECO A and ECO B to the base's routed
database and keeps its outline, pins and clock tree (section 9). Ports,
registers and behaviour are specified in *Dual-Actuator Data Path Manager:
Interface*, and the design and its budgets in *Dual-Actuator Data Path Manager:
Specification*.

Run R021, the release run of release 1.0 from a clean clone, built and signed
off both revisions with the supply pins of section 4. Its base is identical to
that of R020, so the base's figures below are both runs', and they are quoted
unless a row names another run. Release 1.1 (run R027, commit d5b0b3d) keeps
the outline, pins, floorplan, supply and clocks of release 1.0 and rebuilds
both revisions with the partition budgets of the specification's section 9.4;
its figures that differ from R021's are given in the following table, and its
timing views are described in section 10.

=======================================  ==========================  ==========================
Figure                                   Release 1.0 (R021)          Release 1.1 (R027)
=======================================  ==========================  ==========================
Setup at ss_100C_1v60, sign-off, top     +0.133 ns                   +0.130 ns
Hold at ff_n40C_1v95, sign-off, top      +0.146 ns                   +0.150 ns
Setup, flat, base                        +0.108 ns                   +0.135 ns
Setup, flat, ECO revision                +0.011 ns                   +0.113 ns
Partition budgets kept (budget check)    not checked                 every pin, both revisions
Cell area, top                           313,018 um2                 314,517 um2
Total power, SRAMs at 6 mW each          97.7 mW                     98.05 mW
Standard cells, full load and idle       43.97 mW, 0.874 mW (1.99%)  44.49 mW, 0.816 mW (1.83%)
IR drop, block, VDD and VSS              0.221%, 0.235%              0.224%, 0.234%
Clock insertion, flat, ss, clk           2.993 ns                    3.043 ns
Clock insertion, flat, ss, apb_pclk      2.214 ns                    1.854 ns
ECO A, cells added and moved             57 added, 8 moved           50 added, 15 moved
ECO B, cells added and removed           23 added, 2 removed         19 added, 3 removed
=======================================  ==========================  ==========================

The SRAM has only a typical timing view (TT_1p8V_25C), so every timing figure
through an SRAM is an estimate.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is given in the following table. Coordinates in this document are
in the block's own frame, with the die's lower left corner at the origin.

=======================  =============================  ============================
Item                     Value                          Source
=======================  =============================  ============================
Die                      3092.8 x 2016.5 um             R021 (6.237 mm2)
Core                     3072.3 x 1993.8 um             R021, aspect 1.54
Die edge to core         about 10 um on each side       Strip for pins and straps
Partition dpm_chan       337.5 x 502.2 um               169,475 um2 (R021)
Signal pins              636                            Interface, section 1
=======================  =============================  ============================

2.2 Pin order
-------------

Each interface lies on one edge, beside its partner on the chip. The pins of a
group are placed in the order listed in the pin order file (delivered with the
views, section 10), from the low coordinate upward, spread over the span given
in the following table. The spans are derived from the floorplan figures
(macro 683.1 by 416.54 um, 100 um channels between macros, 20 um strips), and
the LEF abstract gives the exact place of each pin.

=====  ================  =============  ====  =================================================================
Edge   Span (um)         Place          Pins  Order, low coordinate first
=====  ================  =============  ====  =================================================================
North  x 715 to 811      Channel c1     66    host_wr_valid, host_wr_ready, host_wr_data[*]
North  x 1498 to 1594    Channel c2     64    host_rd_data[*]
North  x 2281 to 2377    Channel c3     25    host_rd_valid, host_rd_ready, host_rd_last, host_rd_tag[*],
                                              host_rd_sector[*]
West   y 454 to 1563     Central band   143   scan_in[0:1], scan_out[0:1], seq0_part_valid, seq0_part_ready,
                                              seq0_part_write, seq0_part_count[*], seq0_part_lba[*],
                                              seq0_stat_valid, seq0_stat_error, ch0_rx_valid, ch0_rx_ready,
                                              ch0_rx_last, ch0_rx_data[*], ch0_tx_valid, ch0_tx_ready,
                                              ch0_tx_last, ch0_tx_data[*]
East   y 454 to 1563     Central band   143   As the west edge, with chains 2 and 3, seq1_* and ch1_*
South  x 715 to 811      Channel c1'    83    apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite,
                                              apb_pready, apb_pslverr, apb_paddr[*], apb_pwdata[*], apb_prdata[*]
South  x 1498 to 1594    Channel c2'    84    cmd_valid, cmd_ready, cmd_write, cmd_tag[*], cmd_count[*],
                                              cmd_lba[*], cpl_valid, cpl_ready, cpl_tag[*], cpl_status[*]
South  x 2281 to 2377    Channel c3'    28    scan_en, test_mode, scan_in[4:15], clk, rst_n, scan_out[4:15]
=====  ================  =============  ====  =================================================================

Signal pins on the north and south edges are on met2 and those on the west
and east edges on met3, the flow's pin layers. Each port has its buffer at
the core edge beside its pin, so the chip's driver or receiver sees only the
pin's own short wire.

3 Routing layers and keep-outs
==============================

The block uses every metal layer of the PDK, as the following table shows.
The chip must therefore route nothing over the block, on any layer, and must
place no cell, fill or supply strap inside the die outline. The whole outline
is to be treated as blocked from li1 to met5.

======  ================================================  ==============================
Layer   Top level (dpm)                                   Partition (dpm_chan)
======  ================================================  ==============================
li1     Cell internals                                    Cell internals
met1    Signals, supply rails (0.48 um, 5.44 um pitch)    Signals, supply rails
met2    Signals, north and south pins                     Signals
met3    Signals, west and east pins, SRAM rings           Signals, pins
met4    Signals, vertical straps (1.6 um, 40 um pitch),   Signals, supply straps and pins
        SRAM rings
met5    Signals over the whole die, horizontal straps     Not used
        (3.2 um, 40 um pitch), supply pins
======  ================================================  ==============================

The top routes over each partition on met5 only, and the partition stops at
met4. The chip's met5 may meet the block only at the supply pin boxes of
section 4.1. The kit's DRC deck found no marker in the merged layout in R021,
but metal density was not checked, so the chip's density check and fill must
cover the block's area.

4 Supply
========

4.1 Supply pins
---------------

The block has one supply, VDD at 1.80 V nominal (1.60 V at the slow and
1.95 V at the fast timing corner), and its ground VSS. Both nets run as
horizontal met5 straps, 3.2 um wide, over the whole die from the west edge to
the east edge. Each net has a strap every 40 um, starting 20 um into the core,
and the straps of VDD and VSS alternate. Each strap ends on each of the two
edges in one met5 pin box, 10 um long and as wide as the strap. The north and
south edges have no supply pins. The pin counts are given in the following
table.

=====  ==============================================================  ===================
Net    Pins on each of the west and east edges                         Pin box
=====  ==============================================================  ===================
VDD    49 (98 in all, R021)                                            10 x 3.2 um, met5
VSS    50 (100 in all, R021)                                           10 x 3.2 um, met5
=====  ==============================================================  ===================

4.2 Feeding the block
---------------------

The chip must feed VDD and VSS at every strap end on both the west and the
east edges, in met5 or with vias onto the pin boxes. The sign-off IR analysis
feeds the grid at these pins and at no other point, so the figures of section
4.3 hold only when every pin is held at the supply. A chip that feeds one
edge only, or leaves pins open, must repeat the analysis.

Inside the block the met5 straps feed the met4 straps of the central band and
the channels, the SRAM rings through their met4 supply stripes, and the met4
straps of both partitions. The met1 rails take their supply from met4.

4.3 Power and IR drop
---------------------

The sign-off power analysis takes each SRAM macro at 6 mW, 48 mW for the
eight, as the specification assumes. The same figure feeds the IR analysis,
so every power and IR figure that includes the SRAMs is an estimate. The power
figures are given in the following table (test=workload, the sustained dual
read, at tt_025C_1v80).

========================================  ==================  ======================================
Figure                                    Value               Source
========================================  ==================  ======================================
Total, SRAMs at 6 mW each                 97.7 mW             Sign-off power, R021
Mean supply current at 1.80 V             54 mA               From the total (estimate)
Standard cells, full load                 43.97 mW            idle_power.py, R021
Standard cells, idle                      0.874 mW (1.99%)    idle_power.py, R021
========================================  ==================  ======================================

The static IR-drop limit of the specification is 2.5% per rail, counted from
the block's supply pins. Because the drops of the two levels add, it is shared
in full between them, 1.75% at the top and 0.75% inside the partition
(*Dual-Actuator Data Path Manager: Specification*, section 10.6). No part of
the 2.5% is left to the chip. The drop in the chip's own grid, from its supply
to the block's pins, comes on top and must be held by the chip's budget. The
limits and the figures measured with the edge pins are given in the following
table.

==========  =========  ===============  ===========================================  ===========================================
Level       Limit      At 1.80 V        VDD                                          VSS
==========  =========  ===============  ===========================================  ===========================================
Top         1.75%      31.5 mV          0.213%                                       0.224% (4.03 mV)
Partition   0.75%      13.5 mV          0.008%                                       0.012%
Block       2.5%       45.0 mV          0.221%                                       0.235%
==========  =========  ===============  ===========================================  ===========================================

5 Clocks
========

5.1 Clocks and modes
--------------------

The clocks are listed in the following table. Both enter on the south edge
and are assumed to be driven by a sky130_fd_sc_hd__buf_2, whose delay is
counted in the insertion delays of section 5.2.

========  ===========  ==================  ==============  ===============================================
Clock     Pin place    func                shift           Drives
========  ===========  ==================  ==============  ===============================================
clk       South, c3'   13.333 ns (75 MHz)  40 ns (25 MHz)  Every register and SRAM but the APB slave
apb_pclk  South, c1'   25 ns (40 MHz)      40 ns (25 MHz)  APB slave, its bridge half, RESET_STATUS
========  ===========  ==================  ==============  ===============================================

The two clocks are asynchronous in func. Their crossings are internal to the
block and bounded there (*Dual-Actuator Data Path Manager: Specification*,
section 9.5), so the chip needs no relation between them. The block divides
no clock and forwards none.

5.2 Insertion delay and skew
----------------------------

Insertion delay is counted from the clock pin to every register and SRAM clock
pin of both levels, timed flat with extracted parasitics and the 5% late
derate. The limit is 3.5 ns at ss_100C_1v60. The flat figures come from
flow/scripts/flat_clock.tcl, which runs at the slow and fast corners only.
Sign-off's clock check gives the mean arrival at the top's own registers at
all three corners, and the spread of the port registers about that mean. The
figures of R021 are given in the following table.

========  ==============  ========================  =================  ====================
Clock     Corner          Flat least / mean / most  Mean, top (sign-   Port registers,
                                                    off)               worst from the mean
========  ==============  ========================  =================  ====================
clk       ss_100C_1v60    2.608 / 2.781 / 2.993 ns  2.672 ns           0.162 ns
apb_pclk  ss_100C_1v60    2.044 / 2.191 / 2.214 ns  2.086 ns           0.126 ns
clk       tt_025C_1v80    not timed flat            1.477 ns           0.097 ns
apb_pclk  tt_025C_1v80    not timed flat            1.121 ns           0.046 ns
clk       ff_n40C_1v95    0.952 / 1.043 / 1.112 ns  0.989 ns           0.069 ns
apb_pclk  ff_n40C_1v95    0.741 / 0.770 / 0.786 ns  0.733 ns           0.023 ns
========  ==============  ========================  =================  ====================

The flat clock check holds the clock of every register that takes an SRAM's
read data to that SRAM's clk0, at ss_100C_1v60 and ff_n40C_1v95, against the
hold of dout0 that the specification states in section 2.3. In run R028 the
latest of these clocks follows its clk0 by 0.329 ns at ss and 0.125 ns at ff
(late against early arrival), with margins of 4.096 and 0.773 ns. The ECO
revision keeps the base's tree, with its new flops on existing leaves.

The port budgets of section 6 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip must therefore launch and
capture at its partner registers as if its clock edge reached them at that
mean arrival, at each corner. Any difference between the chip's own insertion
to those registers and the block's mean, and any change of that difference
between corners, comes out of the interface budgets and must be allowed for
by the chip. The spread of the block's own port registers around the mean is
already inside the budgets, because sign-off times each port register at its
own arrival. That spread is given in the table above.

6 Port timing
=============

6.1 Budgets by interface
------------------------

The input and output delays by interface are given in the following table. A
delay is the time outside the block, after the mean clock arrival at the
block's registers, and "Inside" is the period less that delay and the 0.4 ns
setup uncertainty. Each input is timed with a sky130_fd_sc_hd__buf_2 driver
and each output with a 20 fF load. Hold is timed against a minimum delay of
0 ns on every port. The chip's inputs must therefore change no earlier than
the block's mean clock arrival, and a chip register that captures an output
may need no hold time beyond that arrival. The derivation of the budgets is in
*Dual-Actuator Data Path Manager: Specification*, sections 9.2 and 9.4.

==================================  ========  ========  =======  ===========================
Interface                           Clock     func      shift    Inside (func, setup)
==================================  ========  ========  =======  ===========================
ch0_*, ch1_* (formatters)           clk       5.3 ns    10 ns    7.6 ns
seq0_*, seq1_* (sequencers)         clk       6.0 ns    10 ns    6.9 ns
cmd_*, cpl_* (command, completion)  clk       6.0 ns    10 ns    6.9 ns
host_* (host data)                  clk       6.7 ns    10 ns    6.2 ns
apb_* (APB, apb_presetn included)   apb_pclk  10 ns     10 ns    14.6 ns
rst_n                               clk       10 ns     10 ns    2.9 ns (recovery)
scan_in[0:14], scan_out[0:14]       clk       10 ns     10 ns    2.9 ns
scan_in[15], scan_out[15]           apb_pclk  10 ns     10 ns    14.6 ns
scan_en, test_mode                  clk       Static 0  10 ns    29.6 ns (shift)
==================================  ========  ========  =======  ===========================

Each reset also reaches a synchronizer in the other clock domain, and that
path is bounded at 20 ns from the pin, the port's 10 ns plus the crossing's
10 ns. The full port list is in *Dual-Actuator Data Path Manager: Interface*,
sections 3 to 8.

6.2 Outputs not driven from a register
--------------------------------------

Most outputs come straight from a register (cpl_*,
host_rd_*, chk_tx_*, apb_prdata, apb_pslverr and every scan_out). The outputs
in the following table pass through logic after their register, and take more
of the cycle inside the block. Each figure is sign-off's setup slack at the
pin at ss_100C_1v60 with the late derate, against the budget of section 6.1,
for actuator or channel 0 and 1 (R020).

=======================  =================================================  =====================
Output                   Logic after the register                           Setup slack, 0 / 1
=======================  =================================================  =====================
seqk_part_lba[46:0]      4:1 read multiplexer of actuator k's part queue,   0.133 / 0.650 ns
                         selected by the queue's read pointer
seqk_part_count          Same multiplexer                                   1.676 / 1.855 ns
seqk_part_write          Same multiplexer, ANDed with the sequencer offer   2.202 / 1.946 ns
seqk_part_valid          Offer logic from the queue level, the taken and    2.379 / 2.238 ns
                         offered flags and the self-test hold
cmd_ready                AND of the splitter state, CTRL.core_enable, the   2.616 ns
                         self-test hold and the tracker's free-entry flag
host_wr_ready            Order queue head selects one host lane's write     0.345 ns
                         room, ANDed with the self-test state
chk_rx_ready             Partition's ready register ANDed with the          2.550 / 2.565 ns
                         self-test state from the top
apb_pready               Ready register ANDed with the synchronized         12.264 ns
                         core-half busy flag
=======================  =================================================  =====================

seq0_part_lba is the top's worst setup endpoint at sign-off. Its slack was
+0.096 ns in R019 and is +0.133 ns in R020 and R021.

seqk_part_lba[47] is a constant 0 from a tie cell, because each actuator
holds half of the 48-bit LBA space.

7 Resets
========

The block has two resets, one for each clock domain, listed in the following
table. Both are active low, asserted asynchronously and released through a
synchronizer in their own domain.

============  ========  ==================================  ==================================================
Reset         Domain    Minimum assertion                   Clears
============  ========  ==================================  ==================================================
rst_n         clk       1 cycle of clk                      The core: splitter, tracker, channels, host port,
                                                            arbiter, self-test, CTRL and BAND
apb_presetn   apb_pclk  4 cycles of apb_pclk (100 ns)       The APB slave and the bridge only
============  ========  ==================================  ==================================================

Either domain can be reset alone. When both are reset, they may be asserted
and released in either order. Both clocks must run while either reset is
asserted. The core's internal reset ends at the second or third rising edge
of clk after rst_n rises. No port accepts a transfer while the logic behind it is in
reset. A core reset does not reach the sequencers or formatters, so their
parts must be aborted on the chip. An APB reset alone stops no traffic. The
outcome at each port is given in *Dual-Actuator Data Path Manager:
Interface*, section 9.

The command port opens only when CTRL.core_enable is 1. Every core reset
clears it, and every reset of either domain sets RESET_STATUS.core_reset. A
write of 1 to CTRL.core_enable is refused (apb_pslverr 1, no effect) while
RESET_STATUS.core_reset is 1. After any reset, firmware must therefore:

* abort the sequencers' and formatters' parts, after a core reset;
* write 1 to RESET_STATUS to clear core_reset;
* reload BAND, after a core reset;
* write 1 to CTRL.core_enable.

At power-up both resets are asserted with both clocks running and are then
released in either order, and the same sequence follows.

8 Scan and test
===============

The block has full scan with 16 chains, each holding the flops of one clock
domain. The SRAM macros are not in the chains and their contents are not
kept through shift. They are tested by the block's own self-test, started
over APB (*Dual-Actuator Data Path Manager: Specification*, section 7). The
chains are listed in the following table, with the lengths that the scan
shift simulation traced in R021.

=======  ==========  =========  ===========  ============  ======================
Chain    Pins        Flops      Shift clock  Length, base  Length, ECO revision
=======  ==========  =========  ===========  ============  ======================
0, 1     West        u_chan0    clk          820, 824      820, 824
2, 3     East        u_chan1    clk          820, 824      820, 824
4        South, c3'  Top level  clk          362           362
5 to 14  South, c3'  Top level  clk          384 each      384 each, but 388 (8)
                                                           and 390 (11)
15       South, c3'  APB slave  apb_pclk     62            64
=======  ==========  =========  ===========  ============  ======================

Both clocks shift at 25 MHz, so the longest chain loads in 33.0 us. Chains
0 to 14 shift on clk and chain 15 on apb_pclk, so the tester must drive both
clocks. The test controls are given in the following table.

==========  =============  =============  =========================================================
Signal      func           shift          Effect
==========  =============  =============  =========================================================
scan_en     0              1              Selects the scan input of every flop and opens every
                                          clock gate (the gates' test enable)
test_mode   0              1              Bypasses the reset synchronizers, so rst_n and
                                          apb_presetn act on the flops directly
==========  =============  =============  =========================================================

The chip must hold both at 0 in functional operation, which is how sign-off
times the func mode. The resets must be held high during shift. Only the
func and shift modes are timed, and a capture cycle with test_mode at 1 is
not timed as a mode of its own. The scan shift simulation shifts each chain
end to end on the final netlists of each level and flat, and it passed all 16
chains of both revisions in R021.

9 ECO revision
==============

The ECO revision is ECO A and then ECO B, each made by script as a routed
round of its own, ECO A on the base revision's routed database and ECO B on
ECO A's result. Sign-off's frozen check holds the ports, pins, pin order,
outline and clock tree of each round equal to its start, the new flops aside,
and the SRAMs and partitions stay in place, so the chip can take either
revision into the same floorplan without change. The supply pins follow the
base. The functional changes are specified in *Dual-Actuator Data Path
Manager: Interface*, section 11, and the differences are given in the
following table (R021).

==========================  =============================  ==================================================
Item                        Base                           ECO revision
==========================  =============================  ==================================================
Bank arbitration            Round-robin per bank           A channel with 12 or more of 16 inbound entries
                                                           wins over the host lanes for at most 4 grants
                                                           in a row (ECO A)
CHAN_STATUS bits 17:16      Read 0, writes ignored         Overrun flags, write 1 to clear (ECO B)
apb_pwdata[17:16]           Not read                       Read by CHAN_STATUS writes
Cells changed, ECO A        None                           57 added, 19 resized, 8 moved (0.025%)
Cells changed, ECO B        None                           23 added, 2 removed, none moved
Flops                       7,552                          7,564, the 12 new flops in existing chains
==========================  =============================  ==================================================

The ECO revision gives SIGNOFF PASS in R021 (setup +0.139 ns at
ss_100C_1v60, hold +0.145 ns at ff_n40C_1v95, 314,658 um2 of cells, 97.8 mW),
with the same IR drop as the base, and under the release bars as well.

10 Hand-off views
=================

``make handoff`` writes the views of each revision into build/handoff/base and
build/handoff/eco. They are listed in the following table.

=============================  ==========================================================
View                           Contents
=============================  ==========================================================
GDS                            Merged layout, both partition copies and the eight
                               SRAM macros included
LEF                            Abstract of the top: outline, signal and supply pins,
                               obstructions
Liberty                        Timing model at ss_100C_1v60, tt_025C_1v80 and
                               ff_n40C_1v95 (SRAM arcs from its typical view, estimates)
Netlist                        Verilog of the top, and a copy with supply pins for LVS
                               and power-aware checks
SPEF                           Extracted parasitics of the top, one file per corner
SDC                            Standalone constraints, one file each for func and shift,
                               with each port budget referred to the register clock pin
                               nearest the mean arrival
Partition views                GDS, LEF, Liberty, netlists and SPEF of dpm_chan
Pin order                      The pin order file of section 2.2
Manifest                       Every file of the hand-off with its MD5
=============================  ==========================================================

The views of release 1.1 were made by ``make handoff`` on R027's build, as
the last step of ``make release``; both folders passed their check (R021's
were made from release 1.0's build). Each folder's manifest names its source commit and run. The
Liberty views are written in func mode. Each pin of the top's LEF carries the
antenna gate and diffusion areas of the cells on its net, less what the top's
own metal on that net takes: in the merged layout that metal belongs to the
chip's net, and the LEF states no metal area. An input states its cells' gate
area less the metal's side area over the lowest ratio that the rule allows on
a net that a cell drives, on each layer; an output states the diffusion area
at which the rule allows its drivers' ratio less the metal's side area over
the smallest gate area of a cell input. A chip net that the chip's antenna
check and repair keep under the ratio with these areas so stays under it with
the top's metal. The first cell on each pin's net lies within 50 um of the pin,
with at most 50 um of wire (``make pin-stubs``). The write data bits that a
revision leaves unread (apb_pwdata[31:4] in the base, [31:18] and [15:4] in
the ECO revision) reach no cell, have no metal but their pins, and carry no
areas; a chip net into one of them should hold its own ratio without them. The top's GDS holds both partition copies, but
its netlist and SPEF treat each copy as a macro. A flat timing or gate-level
simulation of the block therefore reads the partition's netlist and SPEF for
both u_chan0 and u_chan1, as flow/scripts/flat_load.tcl does.

The partition's Liberty views are the views that the block's own sign-off
reads (``make chan-views``, flow/scripts/signoff_views.tcl and
view_liberty.py). Each input's setup and hold requirement is a table over the
data and clock transitions, measured in the partition's netlist with its
sign-off extraction and with the constraints' early and late derates, because
a timing check takes no derate at the level that reads the view. The checks
cover every endpoint inside, the clock gate enables included. The
clock-to-output arcs are underated delays, indexed by the clock transition
and the load, with a second arc for the shortest path, and they take the
reader's derate. The flow's own views of the partition, written by
write_timing_model for an ideal edge and without the derates, are used only to
build the top; timed through them, the top's sign-off was optimistic by up to
0.56 ns at a partition pin, and by 0.73 ns on channel 1's grant in an ECO
revision (run R023). The top's flow, its repair round and the ECO rounds time
the partition through two budget views instead: the flow's slow view with each
input's setup arc and each clock-to-output delay set from the partition's
setup budgets, and its fast view with each input's hold arc and each
clock-to-output delay set from the hold budgets (flow/scripts/budget_view.py).
Their repair therefore holds every partition pin to its budget in setup and
hold, which ``make budget-check`` measures flat on the routed design.

``make view-compare`` times every partition pin of both copies through the
views and flat, setup at ss_100C_1v60 and hold at ff_n40C_1v95. On R022's base
the views agree with flat timing within 3 ps at the inputs and within 43 ps at
the outputs (run R023), and in release 1.1 (run R027, the same databases as
R026), on the base and the ECO revision alike, within 11 ps at the inputs
(u_chan0/hold, in hold) and within 51 ps at the outputs (setup at
u_chan1/lane_req_wdata[7], 7.9 ns of slack) and 35 ps in hold
(u_chan0/tx_data[31]). The outputs differ because a view lumps the
partition's internal wire into its pin capacitance and drives the chip's net
from a table: lane_req_wdata[20] reaches its pin 33 ps later than flat but its
next stage 75 ps sooner, and the tx_valid and tx_data drivers see 7 fF more
load in the view than in the flat netlist, whose top net leaves out that wire.
Such a pin can read up to 51 ps optimistic, in setup or hold, where the chip
reads the views, and the figure moves with the top's routing. The views can
therefore be used for the chip's timing with a margin of 60 ps at the
partition outputs, or the chip's sign-off can read the netlists and SPEF flat. The top's own Liberty is written by
write_timing_model from these views and carries the same omissions as the
partition's flow views did, so it is for planning only.
