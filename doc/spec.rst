.. ------------------------------------------------------------------
.. spec.rst
.. Data path manager specification
.. ------------------------------------------------------------------

===================================================
Dual-Actuator Data Path Manager: Specification
===================================================

1 Design
========

The data path manager (DPM) moves sector data between the host interface and
the two head-stack formatters of a dual-actuator drive. The drive presents one
LBA space, interleaved onto the two actuators in bands of a programmable size.
The DPM cuts each host command at band boundaries into parts for the two
sequencers, carries the sectors through a 16 KB buffer of eight SRAM banks,
checks and generates a CRC-32 for every sector, and returns completions to the
host in submission order.

The core runs at 75 MHz on clk. The APB slave runs at 40 MHz on apb_pclk,
asynchronous to clk. The block is built in sky130 with sky130_fd_sc_hd cells
and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The channel port is
hardened once as the partition ``dpm_chan`` and placed twice, the second copy
mirrored. Everything else belongs to the top level ``dpm``. Ports and registers
are specified in *Dual-Actuator Data Path Manager: Interface*.

The units are listed in the following table.

==================  ===================  =========  ==========================================================
Unit                Module               Instances  Function
==================  ===================  =========  ==========================================================
Command splitter    dpm_split            1          Cuts host commands at band boundaries, queues parts per actuator
Channel port        dpm_chan             2          Formatter interface, staging FIFOs, CRC-32, sector ring side
Buffer arbiter      dpm_arb              1          Round-robin per bank over four lanes, grant in the request cycle
Bank crossbar       dpm_xbar             1          Steers requests to banks and read data to lanes
Bank                dpm_bank             8          SRAM wrapper, bank clock gate, pipeline registers, self-test compare
Host port           dpm_host             1          Two host lanes, 64-bit read and write beats
Completion tracker  dpm_track            1          TRACK_DEPTH entries, in-order completion
Registers           dpm_apb, dpm_regs    1 each     APB slave, clock-domain bridge, register file
Self-test           dpm_mbist            1          March C- and checkerboard over all banks
==================  ===================  =========  ==========================================================

Library cells appear in the RTL only behind four wrappers: ``dpm_sram`` (the
SRAM macro), ``dpm_icg`` (sky130_fd_sc_hd__sdlclkp, test enable on scan_en),
``dpm_sync`` (two-flop synchronizer) and ``dpm_rst_sync`` (reset synchronizer,
bypassed when test_mode is 1). The design has no negative-edge flops and no
latches outside clock gates.

2 Buffer and data flow
======================

2.1 Buffer mapping
------------------

The buffer holds 4096 words of 32 bits in eight banks of 512 words. Consecutive
words fall in consecutive banks, so a stream of words visits every bank in turn.
The word address W[11:0] is split as in the following table.

===========  =========  ===============================================
Field        Bits       Use
===========  =========  ===============================================
Bank         W[2:0]     Selects one of eight banks
Row          W[11:3]    SRAM address within the bank (9 bits)
Region       W[11]      Actuator k owns the 2048 words with W[11] = k
Slot         W[10]      Two sector slots of 1024 words (4 KB) per region
===========  =========  ===============================================

A lane presents the bank W[2:0] and the row bits W[10:3]. The crossbar appends
the region bit from the lane number, so a lane can never reach the other
actuator's region. Only SRAM port 0 (read and write) is used. Port 1 is tied off
in the wrapper (csb1 high, clk1 and addr1 low). Each macro has a 4:1 column mux
(128 rows by 128 columns), which the self-test checkerboard follows (section 7.3).

2.2 Lanes and arbitration
-------------------------

Four lanes reach all eight banks. Each lane moves at most one 32-bit word per
cycle and requests at most one bank per cycle. The lanes are listed in the
following table.

====  ==============  ======  ======================================
Lane  Source          Region  Traffic
====  ==============  ======  ======================================
0     Channel 0       0       Disk reads in, disk writes out
1     Channel 1       1       Disk reads in, disk writes out
2     Host lane 0     0       Host reads out, host writes in
3     Host lane 1     1       Host reads out, host writes in
====  ==============  ======  ======================================

A lane presents its request from a register. The arbiter grants in the same
cycle, and the grant is registered as that bank's crossbar select. A request
stays unchanged until it is granted, and the lane may load its next request on
the edge after a grant, so a lane streams one word per cycle. Each bank has its
own round-robin, in which the lane after the last winner at that bank has the
highest priority.

A lane that loses falls one bank behind the winner and then runs free of
conflicts while both keep streaming. Four lanes meeting at one bank cost the
last of them three slots. Because 1024 is a multiple of 8, a lane that streams
across a sector boundary keeps its bank phase, so slots are lost only after a
lane pauses. While the self-test runs, the arbiter grants no lane.

2.3 Host read pipeline
----------------------

The stages of a host read are listed in the following table. Cycle t is the
cycle in which the host lane's request register holds the request of the first
word of a beat. Each row names the register that holds the word during that
cycle.

=====  ===================================  ==============================================
Cycle  Held in                              Action
=====  ===================================  ==============================================
t      Lane request register                Arbiter grants, crossbar selects per bank
t+1    Bank input register                  Drives the SRAM pins, SRAM captures at the next edge
t+2    SRAM                                 Read data appears after the falling edge
t+3    Bank read-data register              Crossbar selects the bank per lane
t+4    Crossbar lane register               The lane receives the word
t+5    Host lane beat stage                 Second word (requested at t+1) joins the beat
t+6    host_rd_data output register         Beat is on host_rd_data
=====  ===================================  ==============================================

A host read therefore takes at most 7 cycles from request to data, counting
cycle t, when the host port is free and host_rd_ready is high. Every lane sees
its read data in request order, four cycles after the request cycle. The SRAM
read data has half a cycle (6.7 ns) from the falling edge to the bank read-data
register, which is placed at the macro's data pins.

The edge that captures the read data also clocks the macro again, since the
bank's clock gate stays open for the read. The macro's Liberty has no arc for
this, and the 1 ns hold of the kit's Verilog model is marked arbitrary there.
The design assumes that dout0 keeps its data for 0.8 ns at ff_n40C_1v95 and
4.0 ns at ss_100C_1v60 after clk0 rises. These are the shortest holds measured
in ngspice on the kit's transistor netlist of the macro with the kit's device
models (0.816 ns and 4.034 ns, a write to the column just read, ``make
sram-hold``). That deck keeps the port 0 periphery whole and the bitcells of
dout0[0] only, without wiring parasitics, which would lengthen the hold. A
capture register's clock may therefore follow its macro's clk0 by at most the
hold less the register's own hold time. The flat clock check holds every bank
read-data register to this at both corners.

2.4 Host port and throughput
----------------------------

The host port packs two words of one lane into a 64-bit beat and alternates the
beats of the two host lanes when both have one. A lane that reads one word per
cycle fills every other beat, so two concurrent reads, one per actuator, fill
the port at one beat per cycle.

Each formatter delivers 1024 data words in 1025 cycles (section 4.1). With both
channels streaming, the data arrive at 2 x 1024 / 1025 = 1.998 words per cycle,
so the host rate of the sustained dual read is bounded by 0.999 beats per cycle.
The specification's minimum is 0.95, which leaves about 5% for lost slots and
sector hand-over. The bench run ``test=workload`` measures it as
``FIGURE host_rate``.

3 Commands and parts
====================

3.1 Band mapping
----------------

The band size is B = 16 << band_code sectors (BAND register, band_code 0 to 15,
so 16 to 524,288 sectors). With s = 4 + band_code, an LBA belongs to actuator
lba[s]. The actuator LBA drops that bit::

    actuator_lba = ((lba >> (s + 1)) << s) | (lba & (B - 1))

For example, with a band of 256 sectors a read of 12 sectors at LBA 250 is cut
into sectors 250 to 255 for actuator 0 (actuator LBA 250) and 256 to 261 for
actuator 1 (actuator LBA 0). Their host_rd_sector indexes are 0 to 5 and 6 to
11. LBA arithmetic is modulo 2^48.

3.2 Cutting and dispatch
------------------------

A command is accepted only while CTRL.core_enable is 1, no self-test is
requested or running, the tracker has a free entry and no earlier command is
still being cut. On acceptance the tracker allocates an entry. The splitter then
cuts at most one part per cycle, each of at most one band, into the part queue of
its actuator (depth 4). For a write it also pushes an order entry (actuator,
sector count) to the host port in cut order. Each part raises a cut event at the
tracker, marked last for the command's final part.

Dispatch offers the head of part queue k to three consumers: sequencer k
(seqk_part_*), channel k and host lane k. Channel k and host lane k are offered
the part together, and sequencer k only once channel k has taken it, because a
part that fails before moving any data returns its status within a few cycles
and the channel matches each status to a part that it holds. Each consumer
takes the part on its own handshake, and one that has taken it sees no further
offer until the other two have taken it too. The queue then moves on. No new offer is made while
a self-test is requested or running, and an offered part stays on seqk_part_*
until the sequencer takes it. Channel k and host lane k therefore see actuator
k's parts in the same order, which the sector ring relies on (section 4).

3.3 Order of read and write data
--------------------------------

Every host read beat carries the command's tag (host_rd_tag) and the sector's
index within the command (host_rd_sector). The order rules are:

* the 512 beats of a sector come in order from one host lane, and the last
  carries host_rd_last;
* the sectors of one actuator come in dispatch order, and within a part in LBA
  order;
* the two host lanes alternate beat by beat, so sectors of one command, or of
  two commands, may interleave between the lanes.

Host write data arrive in command submission order and in LBA order within a
command. The order entries tell the host port which lane takes the next beats,
and host_wr_ready stays low while that lane cannot take them.

4 Sector ring
=============

4.1 Pointers and rules
----------------------

Each region is one FIFO ring of sectors, shared word by word between channel k
and host lane k. Both sides process actuator k's parts in dispatch order. For a
read part the channel produces and the host lane consumes. For a write part the
host lane produces and the channel consumes.

Each side keeps its position pos, a 13-bit word counter modulo 8192, and
exports a done pointer. The region offset is pos[10:0]. Positions count modulo
four region sizes, because modulo two (12 bits) a side that turns from producer
to consumer with the ring full finds the other side exactly 2048 words away and
reads its own words back. The ring protocol model found this case (section
13). The done pointers are defined in the following table.

=========  ============================================  ===========
Role       done pointer                                  Granularity
=========  ============================================  ===========
Producer   End of the last committed sector              Sector
Consumer   Next word it will consume, moved on grant     Word
=========  ============================================  ===========

With other standing for the other side's done pointer, a side obeys two rules:

* it produces the word at pos only if (pos - other) mod 8192 < 2048;
* it consumes the word at pos only if pos != other and (other - pos) mod 8192
  <= 2048.

A channel commits a read sector when all 1024 data words have been granted and
the sector's CRC result is known, and then sets its done pointer to pos. A host
lane commits a write sector when its 1024th word is granted. A formatter sector
is 1025 words (1024 data words and one CRC-32 word). The CRC word is checked as
it enters the inbound FIFO and is not stored, so it takes no lane cycle and each
channel lane has one spare cycle per sector.

On a disk write the channel reads a sector from the ring only after the host
lane has committed all of it, so a sector that starts on tx is whole in the
buffer. The channel starts a sector on tx once 8 of its words wait in the
outbound FIFO, which rides out lost lane slots, and appends the generated CRC
word with tx_last. A write part ends on the channel side only when tx has
drained, so the channel starts its next part after the formatter has taken the
part's last CRC word.

4.2 Ownership
-------------

Because the ring is one FIFO per actuator and both sides take parts in the same
order, neither side writes a word that the other has not consumed. A write
part's data enter the ring only after the host lane has consumed all earlier
read data of that actuator, so a change of direction between parts needs no
rule beyond the position width of section 4.1. The done pointers only move
forward, so a copy registered again on its way across the die gives a late but
safe view.

4.3 Margins
-----------

The ring holds two sectors per actuator, so on a disk read the channel may run
up to 2048 words ahead of the host lane. A sector is handed over in a few
cycles (CRC result, commit, pointer registers across the die and the lane's
first request), and with the lane, the banks and the host port free its first
beat is on host_rd 12 cycles after its CRC word is taken (*Dual-Actuator Data
Path Manager: Interface*, section 7). The host lane can therefore fall about
1010 cycles behind the formatter before the ring holds the channel back.

The inbound FIFO holds 16 words. A bank conflict costs a channel at most three
slots, and each sector returns one spare cycle, so the FIFO absorbs five
worst-case conflicts in a row and sustained streaming needs fewer than one lost
channel slot per sector on average. rx_ready falls only when the FIFO is full.
If the host stops reading for more than about 1000 cycles, rx_ready falls in
mid-sector. This is counted as a stall (CHAN_STATUS) and the data are kept.
Lanes that start and stop often, such as a host lane fed by short bursts of
write beats, can take more than one of a channel's bank slots per sector, so rx
and tx stalls can also occur while the ring has room. The bench run
``test=workload`` fails on any mid-sector stall and prints the peak FIFO level.

4.4 Parts that end with an error
--------------------------------

A sequencer reports an error status once the part cannot go on. The ring must
then still advance by the whole part on both sides, or the next part would
start out of step. The channel relies on the order of error statuses and
formatter words that *Dual-Actuator Data Path Manager: Interface*, sections 5
and 6, requires. An error status waits in the channel until its ring side
reaches the part, and takes effect before any word of the part moves there.

On a read part, the sequencer reports the status after the formatter has
delivered its last whole sector. The channel records how many sectors had
delivered their CRC word by then, and pads the rest of the part. It commits
each remaining sector without writing it (pos advances by 1024 and done follows)
as soon as the slot is free, that is when (pos + 1023 - other) mod 8192 < 2048.
Padding starts only after every sector that entered before the status has been
committed. The host lane still reads every sector of the part (section 5.3),
and the command completes with the media error bit.

On a write part, the sequencer reports the status after the formatter has
stopped taking the part's data, abandoning any sector in progress. The channel
drops its outbound FIFO and any partly sent sector (tx_valid falls and the
sector state is cleared). The flush starts two cycles after the status. The
channel then skips each remaining sector of the part, moving pos to the
sector's end, as soon as the host has committed that sector. The host keeps
sending the whole part, which is written to the ring normally. The command
completes with the media error bit once the host has sent all of its data.
A status that comes after the formatter has taken the part's last CRC word
flushes nothing, and the next part goes on whole. Later parts are unaffected in
both cases.

5 Completion
============

5.1 Part events
---------------

Every part ends with exactly two done events, one from each side of its ring.
The events are listed in the following table.

=================  ===========  ===================================================  ==============================
Event              Source       When                                                 Effect on the entry
=================  ===========  ===================================================  ==============================
Cut                Splitter     Part enters its part queue                           Outstanding + 2, last sets cut_done
Part status        Channel      One cycle after the part's seqk_stat_valid           Done, media error bit if error
CRC failure        Channel      A read sector fails its CRC or framing               CRC error bit
Host lane end      Host lane    Read: last beat of the part accepted on host_rd      Done
                                Write: last word of the part granted into the ring
=================  ===========  ===================================================  ==============================

A read therefore never completes before its last beat has been accepted or
before its status has arrived, and a write never completes before the host has
sent all of its data, even when the part failed. With a single done event per
part, the ring protocol model completed a failed write before its data and a
read before a late status (section 13). A command of count 0 is invalid. It is allocated with no parts
and completes in order with the invalid bit.

5.2 Tracker
-----------

The tracker holds TRACK_DEPTH entries (16 in this design; 16 to 48 accepted), allocated
in order at the tail and retired in order at the head. The depth bounds the
number of outstanding commands, not the streaming rate. An entry holds the
fields in the following table.

================  ====  ===================================================
Field             Bits  Meaning
================  ====  ===================================================
valid             1     Entry allocated
tag               6     Command tag
write             1     Write command
crc_error         1     A read sector failed its CRC
media_error       1     A part ended with an error status
invalid           1     Count 0
cut_done          1     The last part has been cut
outstanding       14    Done events still due, two per part cut
================  ====  ===================================================

In practice the count is bounded by the parts that are queued or in progress,
a few tens of events. The 14 bits hold two events for each part of the longest
possible command (65,535 sectors in bands of 16 give at most 4,097 parts), so
the count cannot overflow whatever the queues hold.

The entries are flops updated in place. Events are registered once (stage 1).
In stage 2 every entry updates itself from all events that name it in that
cycle, adding two for a cut, subtracting the number of done events (up to
four) and ORing in the error bits. Up to seven events can name one read entry in
one cycle (a cut, two statuses, two CRC failures and two host-lane done events),
and they are merged into one update. The new value is in the entry's flops at
the end of the cycle, so the next cycle's events see it. There is no
read-modify-write memory, so no bypass path is needed.

The head entry completes when it is valid, cut_done is set and outstanding is
0. The completion is registered on cpl_*, held until cpl_ready, and the entry is
freed on the handshake.

5.3 Completion status
---------------------

The completion carries the command's tag and three status bits. Each bit is the
OR over all parts of the command.

===  ============  ==================================================
Bit  Name          Set when
===  ============  ==================================================
0    CRC error     A read sector failed its CRC or its framing
1    Media error   A sequencer reported an error for one of its parts
2    Invalid       The command had a count of 0
===  ============  ==================================================

For a read sector that fails its CRC, the host receives the sector's data as
they came from the formatter, in the normal beats, and the command completes
with the CRC error bit. The block does not say which sector failed. A sector
that a failed read part padded (section 4.4) is delivered with whatever its
ring slot held before, and the command completes with the media error bit.

6 CRC-32
========

The CRC is generated and checked per sector over the 4096 data bytes, with the
conventions of IEEE Std 802.3, section 3.2.9, listed below.

=================  ======================================================
Parameter          Value
=================  ======================================================
Polynomial         0x04C11DB7
Initial value      0xFFFFFFFF
Input and output   Reflected
Final XOR          0xFFFFFFFF
Byte order         Words in order, each word little endian (byte 0 = data[7:0])
CRC word           data[31:0] = CRC value, word 1025 of the sector
=================  ======================================================

These are the conventions of Python's zlib.crc32, so zlib.crc32 over a sector's
bytes equals its CRC word. The check value over the ASCII string "123456789" is
0xCBF43926, and a sector of all-zero data has the CRC word 0xC71C0011.

A formatter sector is framed by count. Word 1025 is the CRC word, and rx_last
must be on it. A sector whose CRC word mismatches, whose word 1025 lacks rx_last,
or that has rx_last on an earlier word counts as a CRC failure. The next word
starts a new sector in every case.

7 Self-test
===========

7.1 Exclusivity and start
-------------------------

The self-test runs March C- and a checkerboard on all eight banks in parallel.
It is exclusive. A start is accepted only while the tracker is empty and the
splitter, host port and both channels are idle. A start is refused otherwise,
and MBIST_STATUS.refused is set. A start that arrives while an earlier start is
still being checked, or while a test runs, is ignored.

A command accepted in the cycle of the start would not yet show in the idle
flags, so the start uses a hold-then-check protocol, shown in the following
table. Cycle s is the cycle of the start pulse from the register file.

========  ===============================================================
Cycle     Action
========  ===============================================================
s         Start pulse, hold rises, cmd_ready and part dispatch close
s+2       The idle state is sampled
s+3       If idle, the test runs. Otherwise refused is set and hold falls
========  ===============================================================

While the test runs, cmd_ready, the channels' rx_ready and host_wr_ready are
low, and the arbiter grants no lane. rx_ready is never lowered before the check
has passed, so a refused start cannot stall a formatter in mid-sector. A
command accepted in the cycle of the start is served normally and the start is
refused.

7.2 March C-
------------

March C- is given in the notation of *Test and Characterization of SDRAMs*,
section "Basic screen test", applied to words as in *Implementing Generic
Built-In Self Test for Testing Kilo-Bit Memories*, section 4.2.1, where 0 and 1
stand for a data background and its inverse. The background is all zeros::

    {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}

Here up and down stand for the cited article's increasing and decreasing
address arrows, and any for either order. The elements marked any run in
increasing order.

Each bank's 512 words take 10 operations each, 5120 cycles for all banks
together.

7.3 Checkerboard for the column mux
-----------------------------------

A checkerboard of alternating words does not give a physical checkerboard in a
memory whose words are folded by a column mux (*Implementing Generic Built-In
Self Test for Testing Kilo-Bit Memories*, sections 2.3 and 4.3). The macro
interleaves its four words per row bit by bit. For word address a, the physical
row is a[8:2] and bit b lies in column 4b + a[1:0]. A physical checkerboard puts
(row + column) mod 2 in each cell, which is a[2] XOR a[0] for every bit of word a.
Each word is therefore all zeros or all ones::

    pattern(a) = {32{a[2] ^ a[0]}}

The sequence is up(w pattern), up(r pattern), up(w inverse), up(r inverse),
2048 cycles. The whole test takes about 7200 cycles (96 us) with the pipeline.

7.4 Results
-----------

Every pattern word is all zeros or all ones, so the self-test broadcasts its
write data and expected value to the banks as one bit each. Each bank widens
the write bit to 32, carries the expected bit beside the access and compares
all 32 bits of its read data in cycle t+3 with it, keeping a sticky fail flag.
A 32-bit expected word in every bank's pipeline would cost 93 flops per bank,
744 in all. At the end, MBIST_STATUS shows done, pass (no bank failed) and the
failing banks. The buffer holds the last pattern afterwards. The ring positions are unchanged, since no data were in
flight.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The block has two clocks and two modes. The clocks, which are asynchronous in
func, are listed in the following table.

========  ==========  ====================  ===========  ===============================
Clock     Port        func                  shift        Domain
========  ==========  ====================  ===========  ===============================
clk       clk         13.333 ns (75 MHz)    40 ns        Everything but the APB slave
apb_pclk  apb_pclk    25 ns (40 MHz)        40 ns        APB slave and its bridge half
========  ==========  ====================  ===========  ===============================

In shift, scan_en and test_mode are 1, both clocks run at 25 MHz, every clock
gate is open and every flop shifts. The reset synchronizers pass the raw resets
through while test_mode is 1. No port runs on a divided clock.

8.2 Resets
----------

rst_n resets the core and apb_presetn the APB slave. Both are active low,
asserted asynchronously and released through a synchronizer in their own
domain. Either domain can be reset alone. Both clocks must run while either
reset is asserted. apb_presetn must stay asserted for at least four cycles of
apb_pclk (100 ns), so that the core half has been cleared before the APB half is
released, and rst_n for at least one cycle of clk.

Inside the core, rst_n is synchronized once (dpm_rst_sync) and the release takes
effect at the second or third rising edge of clk after rst_n rises. In the APB
domain, rst_n also passes through a dpm_rst_sync, which sets
RESET_STATUS.core_reset (section 8.4).

8.3 APB bridge
--------------

The APB slave reaches the core registers through a four-phase handshake (req
rises, ack rises, req falls, ack falls). The APB half holds address, write data
and direction stable from the rise of req to the fall of ack. The core half
synchronizes req, performs the access and holds the read data while ack is
high. RESET_STATUS lives in the APB half and needs no bridge access.

The bridge resets work as follows:

* each half is cleared by its own reset, asserted asynchronously;
* the core half also takes apb_presetn through a dpm_sync and applies it as a
  synchronous clear, so an APB reset never clears a core flop asynchronously;
* the core half drives core_half_reset to 1 while either reset acts on it, for
  15 clk cycles after both have ended, and then until it sees the synchronized
  req low;
* the APB half synchronizes core_half_reset and clears its handshake state
  synchronously while it sees it at 1, so it never takes a stale ack;
* the held address, data and direction are never reset, so a request cut by a
  reset still carries the access that the APB master started;
* apb_pready is 0 while the APB half is in reset, and falls in the cycle in
  which the APB half sees core_half_reset, even in a cycle that would have
  ended the access.

The 15-cycle hold covers the APB half's synchronizer at the specification's
clock ratio. A request raised just before a short core reset has therefore been
dropped by the APB half before the core half takes requests again, and the
core half never runs it besides the restarted access. An access that has not
ended when the APB half sees core_half_reset waits, RESET_STATUS included, and
starts again once core_half_reset falls, so it runs once after the reset. If
its write had already reached the core, the reset clears it and it is written
again. A write whose access ended before is cleared by the reset. An APB reset
aborts the access in progress. Its write runs once, if the core half had taken
it, or not at all, and no other value is written.

8.4 Reset outcomes
------------------

What each reset clears and keeps is listed in the following table. The outcome
at each port is given in *Dual-Actuator Data Path Manager: Interface*, section
9.

==============================  ============================================  ========================================
Item                            Core reset (rst_n)                            APB reset (apb_presetn)
==============================  ============================================  ========================================
Splitter, tracker, part queues  Cleared, outstanding commands are dropped     Kept
Channels and host lanes         Cleared, FIFOs empty, ring positions 0        Kept
Arbiter, crossbar, banks        Cleared, SRAM contents kept but stale         Kept
Self-test and MBIST_STATUS      Stopped, cleared                              Kept
CTRL, BAND                      Cleared (core_enable 0, band_code 0)          Kept
Bridge core half                Cleared, held 15 clk cycles after the reset   Cleared 2 to 3 clk cycles later, held as
                                                                              for a core reset
Bridge APB half                 Handshake cleared until the core half is      Cleared
                                back, access then started again
RESET_STATUS.core_reset         Set, kept until written with 1                Set, kept until written with 1
==============================  ============================================  ========================================

After a core reset, the formatters' rx_ready reopens as soon as the internal
reset ends. A channel drops every word taken while it holds no read part, such
as the rest of a sector that the reset cut, so such words reach neither its
frame count, its CRC check, its inbound FIFO nor a later part. The command port and part dispatch stay closed until CTRL.core_enable
is written with 1. That write is refused (PSLVERR, no effect) while
RESET_STATUS.core_reset is 1, so firmware must first clear RESET_STATUS and
reload BAND. Because an APB reset sets RESET_STATUS.core_reset as well,
firmware clears it after any reset before it enables the core. A core-enable write that was waiting through the core reset is
refused in the same way and cannot reopen the port with default settings. A
core reset does not reach the sequencers or formatters, so firmware must abort
their parts before it sets core_enable. A sequencer status that names no
outstanding part is ignored. An APB reset alone stops no traffic.

8.5 Scan
--------

The design has full scan with 16 chains, each holding flops of one clock only.
The chains are stitched by the flow once the pins are placed. Each chain
follows its flops in horizontal stripes, and starts and ends on the flops of
its clock nearest its own scan_in and scan_out pins, because those ports keep
only the rest of the functional cycle beyond their 10 ns budgets. The
following table gives the assignment and the lengths in the base layout.

=======  ===================  =====  ======================
Chains   Flops                Clock  Length (flops)
=======  ===================  =====  ======================
0, 1     u_chan0              clk    820, 824
2, 3     u_chan1              clk    820, 824
4        Top level            clk    362
5 to 14  Top level            clk    384 each
15       dpm_apb              pclk   62
=======  ===================  =====  ======================

The ECO revision adds its new flops to the chains of their reference flops.

The longest chain takes about 33 us to load at 25 MHz. scan_out is tied low in
the RTL until the flow stitches the chains.

8.6 Clock gating
----------------

Every flop except the synchronizers sits behind a clock gate, and every gate's
test enable is scan_en. A unit gate's enable is the OR of every condition
under which a flop of its group changes. It may be conservative but must never
lose an update. Registers with a load enable (FIFO entries, tracker entries,
queue entries, configuration) are written as enable flops, and synthesis turns
them into entry-level gates behind the unit gate. The following table lists the
unit-level gates.

==========================  =============  ==============================================
Gate                        Placed         Covers
==========================  =============  ==============================================
Bank 0 to 7 (8 gates)       Halfway        SRAM clock and bank registers
Host lane 0 and 1           Halfway        Each lane's registers and buffers
Host port                   Halfway        Order queue, beat output and events
Tracker                     Halfway        Entries, event stage, completion register
Splitter                    Halfway        Command, cut state, part and order queues
Crossbar                    Halfway        Lane read registers
Arbiter                     Halfway        Round-robin pointers
Self-test                   Halfway        Sequencer and pattern registers
Register file               Halfway        CTRL, BAND, bridge core half
Partition (3 gates)         Inside         Inbound, ring and outbound sides of dpm_chan
APB slave                   APB root       Bridge APB half and RESET_STATUS, enabled on PSEL
==========================  =============  ==============================================

Each top-level gate is placed halfway between the clock root and the centre of
its registers, so the half of each long branch behind the gate carries no clock
while it is off. At the root itself the enables were too far from their gates:
the host lanes' enables came from the north edge and missed the gates' early
edge. A gate sees the clock about 1.2 ns before its registers, and its enable is
timed against that early edge. For that reason a host lane's enable takes the
host's write offer (host_wr_valid) rather than the accepted push, which is a
superset and loses no update. The partition gets no gate at the top, so its
clock path carries no extra gate and its gated share counts at its own level.

8.7 Clock tree
--------------

The clock insertion delay is at most 3.5 ns at ss_100C_1v60, measured flat from
clk to every register and macro clock pin, partitions included. The clock enters
on the south edge below the central band. One clkbuf_16 at the pin drives a
single 1 mm stage up to the root at the centre of the band, midway between the
partitions' clock pins. At the root two inverters (clkinv_16) drive a branch
each along the band to a second inverter beside each partition's clock pin, and
one buffer for each quadrant feeds the top-level gates. The scripts are
flow/dpm/clock_trunk.tcl, ahead of the tree builder, which then builds only the
leaf clusters below the gates, and flow/dpm/clock_balance.tcl after it. The
budget by segment is given in the following table, with the figures of run R010
at placement.

=====================================  ======  ========  ==================================
Segment                                Budget  R010      Path
=====================================  ======  ========  ==================================
clk port to root                       0.9 ns  0.82 ns   pin buffer and 1 mm of trunk
Root to a partition's clock pin        0.9 ns  0.90 ns   two inverters, 1.2 mm along the band
Inside the partition                   1.4 ns  1.32 ns   port buffer, gate, inverter, trunk, leaf
Margin                                 0.3 ns  0.46 ns
Total                                  3.5 ns  3.04 ns   latest partition register
=====================================  ======  ========  ==================================

The partition's share grew from 1.3 ns to 1.4 ns when its clock port got a
buffer (run R009), and the inverter pair on each branch, which replaced two
buffers, took 0.5 ns off the segment after the root. Below the root each gate
gets an inverter and trunk buffers that feed the builder's leaf clusters through
inverters sized by their load, as inside the partition. A leaf whose registers
span more than 250 um is cut at the median of its longer side. A leaf whose
registers see more than 0.19 ns of clock slew at ss_100C_1v60 on placement
parasitics then gets the largest leaf inverter, or is cut in two if it has it,
because the limit of 150 ps at tt_025C_1v80 is 0.22 to 0.26 ns at the slow
corner on this tree and routed leaves carry more wire. The top-level registers
are then balanced to the partition registers' mean arrival (the partition pin's
arrival plus the mean of the view's minimum and maximum clock tree path), first
by a buffer stage ahead of all gates and then by small delay buffers ahead of
single gates. An SRAM's clock pin that arrives early against its bank's
registers gets delay buffers in the same way. In R010 the top-level registers
arrive between 2.88 and 3.16 ns and the partitions' between 2.87 and 3.04 ns with
placement parasitics. Routed and timed flat with extracted parasitics
(flow/scripts/flat_clock.tcl), the registers of both levels arrive between 2.64
and 3.02 ns and the SRAM clock pins between 2.72 and 2.84 ns.

Inside the partition the three clock gates sit beside the clock pin, fed by one
clkbuf_16 at the pin. Each gate drives one inverter and a column of trunk
buffers, one for about 0.13 pF of leaf input, and each trunk feeds the leaf
clusters of up to 40 registers that the tree builder forms, through a leaf
inverter sized by its load (flow/dpm_chan/clock.tcl and
flow/scripts/gate_tree.tcl). The tree builder on its own had moved each gate to
the middle of its registers and added two buffer levels above it, which gave
1.61 to 2.34 ns; the built structure gives 1.25 to 1.42 ns at ss_100C_1v60 with
the port buffer (runs records R004, R006 and R009).

9 Timing
========

9.1 Corners and margins
-----------------------

The margins are listed in the following table.

===============================  ======================================
Item                             Value
===============================  ======================================
Setup corner                     ss_100C_1v60
Hold corners                     ss_100C_1v60, ff_n40C_1v95
Setup uncertainty                0.4 ns
Hold uncertainty                 0.05 ns
Derate on cells and nets         5%, early and late
Derate on SRAM instances         10% (typical view only)
===============================  ======================================

The SRAM has only a typical view (TT_1p8V_25C), so every figure that rests on
it is an estimate. Its address, data and mask pins carry a 0.04 ns slew limit
that no cell meets. They are listed as macro pins and held to the SDC's limit
instead.

9.2 Top-level port budgets
--------------------------

Input and output delays are set against the mean clock arrival at the
registers. Each port is driven by sky130_fd_sc_hd__buf_2 and loaded with 20 fF.
The delays are given in the following table.

==========================  =============  ==============  =======================
Ports                       func           shift           Inside (func, setup)
==========================  =============  ==============  =======================
ch0_*, ch1_*                5.3 ns         10 ns           7.6 ns
seq0_*, seq1_*              6.0 ns         10 ns           6.9 ns
cmd_*, cpl_*                6.0 ns         10 ns           6.9 ns
host_*                      6.7 ns         10 ns           6.2 ns
apb_*                       10 ns          10 ns           14.6 ns
rst_n                       10 ns          10 ns           2.9 ns (recovery)
scan_in, scan_out           10 ns          10 ns           2.9 ns
scan_en, test_mode          static         10 ns           29.6 ns (shift)
==========================  =============  ==============  =======================

The inside figure is the period less the delay and the setup uncertainty. Every
port is registered at the boundary, with at most the handshake gates between
the port and its register, except seqk_part_lba and seqk_part_count. These
come from the split queue's head entry through its read multiplexer, and
seq0_part_lba[11] is the top's worst setup endpoint at sign-off. apb_presetn
belongs to apb_*.

The constraints have a third mode, flow, which the implementation flow uses
from synthesis to routing. It has the func clocks, holds test_mode low so that
the reset synchronizers' test bypass does not lie in front of every reset pin,
and leaves scan_en free so that the flow also repairs the paths through the
scan controls. These are timed at 0 ns input and output delay against clk,
which is tighter than the shift mode's 10 ns in 40 ns. Sign-off uses only the
func mode, with scan_en and test_mode held at 0, and the shift mode. The chain
ports keep 10 ns in every mode, because the timer checks the scan data pins in
func mode too.

9.3 Paths across the die
------------------------

The long paths each cross the die at most once per cycle. They are estimated in
the following table at about 1 ns per mm of buffered wire at ss.

=============================================  ======  ========  =========
Path                                           Wire    Estimate  Available
=============================================  ======  ========  =========
Lane request, grant back, next request         2.3 mm  7.8 ns    12.9 ns
Lane request to the farthest bank register     2.7 mm  7.5 ns    12.9 ns
Bank read data to crossbar lane register       1.8 mm  5.1 ns    12.9 ns
SRAM read data to bank read-data register      0.1 mm  3.5 ns    6.3 ns
Ring pointer to the other side's compare       1.3 mm  5.8 ns    12.9 ns
seq_part_ready pin to the splitter's queue     1.5 mm  3.3 ns    6.9 ns
=============================================  ======  ========  =========

The SRAM row assumes the macro's data 3 ns after the falling edge, a wide
margin over the typical view's 0.5 ns. The half cycle leaves 6.3 ns.

9.4 Partition port budgets
--------------------------

dpm_chan is timed at its own level against its own mean register clock arrival.
Every partition output is driven from a register, except rx_ready, which is its
register gated by the hold input. The budgets split each path of section 9.3
between the two levels, as in the following table, where the partition's share
is the period less the delay and the 0.4 ns uncertainty. Where a row gives a
flat figure, the budget was set from the time that the routed tops of runs
R022 and R025 took at ss_100C_1v60 (``make budget-check``, runs R023 and
R025), the larger of the two, with 0.3 ns or more to spare.

=======================================  =====  ========  =========  ===================================================
Ports                                    Dir    Delay     Partition  Derivation
=======================================  =====  ========  =========  ===================================================
rx_valid, rx_data, rx_last, tx_ready     in     6.4 ns    6.5 ns     Top budget 5.3 ns, port buffer and wire, 6.11 ns flat
tx_valid, tx_data, tx_last               out    6.3 ns    6.6 ns     As above, 5.95 ns flat
rx_ready                                 out    5.9 ns    7.0 ns     Ready register gated by hold, 5.52 ns flat
stat_valid, stat_error                   in     6.6 ns    6.3 ns     Top budget 6.0 ns, 0.3 ns from the die edge, 0.3 ns
lane_req_*                               out    10.9 ns   2.0 ns     Request register at the pin
lane_gnt                                 in     8.6 ns    4.3 ns     2.0 ns out, 6.6 ns to the arbiter and back
lane_rvalid, lane_rdata                  in     4.5 ns    8.4 ns     Crossbar register 1.3 mm away
ring_chan_done                           out    10.9 ns   2.0 ns     Registered
ring_host_done                           in     4.5 ns    8.4 ns     Host lane register 1.3 mm away
part_valid                               in     5.5 ns    7.4 ns     Splitter queue head 1.5 mm away, self-test hold
part_entry, part_count, part_write       in     7.4 ns    5.5 ns     Queue head through its read multiplexer, 7.06 ns flat
part_ready                               out    10.9 ns   2.0 ns     Registered
evt_*, rx_level, stall, idle             out    10.9 ns   2.0 ns     Registered
hold                                     in     4.0 ns    8.9 ns     Self-test register at the center, 2.41 ns flat
rst_n (func)                             in     5.5 ns    7.4 ns     Synchronized reset, top reset tree
scan_in (func)                           in     11.4 ns   1.5 ns     Top budget 10 ns, port buffer beside it, 10.90 ns flat
scan_out (func)                          out    10.9 ns   2.0 ns     Registered, pin beside the partition
scan_in, scan_out, scan_en (shift)       both   13.0 ns   26.6 ns    Top budget 10 ns plus 3 ns of wire, 40 ns period
rst_n (shift)                            in     16.5 ns   23.1 ns    Top budget 10 ns and the reset tree, 15.63 ns flat
=======================================  =====  ========  =========  ===================================================

The formatter, part entry and chain budgets of the first release (5.6, 5.0 and
10.5 ns) left out the top's port buffers, the derates on the top's paths and
the top's own mean clock arrival, which lies about 0.1 ns after the partition's.
The routed top then used up to 1.56 ns more than they allowed, which flat timing
did not show because the partition had the time to spare (run R023).

In the lane loop, the partition's 2.0 ns out, the top's 6.6 ns and the
partition's 4.3 ns in add up to the 12.9 ns that the cycle leaves after
uncertainty. The top's 6.6 ns covers about 2.3 mm of wire and the arbiter,
estimated at 5.0 ns. Minimum input delays are 0 ns except that of scan_in, which
is 0.1 ns in both modes: the top's port buffer ahead of the partition pin takes
at least that at the fast corner. With 0 ns, hold repair put 1.3 ns (slow
corner) of delay cells on each chain input, more than the functional path from
the die pin has left. The formatter and status inputs carry -0.1 ns, and every
output a minimum output delay of -0.2 ns, so that it holds its value 0.2 ns
past the partition's mean clock. The status inputs' run from the die pin is
short, which leaves the top little room on either side (run R029: setup
+0.215 ns, hold +0.040 ns flat), while the partition's own hold slack from them
was 0.41 ns (stat_error) and 0.68 ns (stat_valid) at 0 ns, measured on the
partition built for run R030 before the change. The top's light loads on the output buffers and its
capturing registers, clocked up to 0.05 ns after the partition's mean, needed
up to 0.14 ns more than 0 ns (run R023).

The status inputs carry 0.3 ns more than the top's share. Their paths end at
the ring clock gate's enable, which the flow's timing view of the partition
leaves out, so the partition's own budget must hold them. The late and early
derates on the top's 1.4 ns of clock tree ahead of the partition pin differ by
0.13 ns, which a budget against the partition's own clock cannot see (run R014:
flat timing -0.027 ns into channel 1's ring clock gate at 6.3 ns).

Nothing in sign-off compares the two levels' budgets, so ``make budget-check``
does it on the routed design. It times both levels flat, in func and shift
modes, setup at ss_100C_1v60 and hold at ff_n40C_1v95, and for every pin of
both partition copies compares the arrival at an input, or the time that the
top needs after an output, with what these constraints allow, counted from the
copy's mean register clock arrival as the partition counts it. It fails on any
pin that the top uses beyond its budget. The top's flow, its repair round and
the ECO rounds (section 12.1) time the partition through two budget views
(flow/scripts/budget_view.py), so that their repair holds these budgets too.
In the slow view each input's setup arc is the period less the uncertainty and
the latest arrival that these constraints assume, and each clock-to-output
delay at least the latest that the output delay allows, over the late derate.
In the fast view each input's hold arc is at least the earliest arrival that
they assume, the driving cell of the data inputs included as signed off, less
the hold uncertainty, and each clock-to-output delay at most the earliest that
the minimum output delay allows, over the early derate. Both count from the
partition's clock pin. The top's late clock at that pin and the partition's
own tree, timed alone, make the fast view ask more of the top than the budget
check does: on run R031's base, 12 to 108 ps more at each input, 33 ps at
the median. Through the partition's own views the top's repair
saw only the slack left inside the partition: the top of run R025 took
0.43 ns more after channel 1's lane_req_bank[1] than its budget allows, and
that of run R029 delivered channel 1's scan_in[0] 7 ps before its budget,
while its own timing passed. The top's hold repair does not mend a partition
input under its hold budget: its one delay cell kind takes 1.42 ns at the slow
corner ahead of a chain input with 0.84 ns of setup slack, so it leaves the
pin. The flow and the repair round therefore put delay cells ahead of each
partition input under 0.05 ns of hold slack through the fast view, the
fastest kind that brings it there while its setup slack keeps 0.15 ns
(flow/scripts/partition_hold.tcl).

These budgets, the budget check and the setup budget view are what release
1.1 changes in this section from the first release; the hold budget view came
after it, with the delay cells ahead of partition inputs and the status inputs'
minimum input delay. In run R031 every pin of both copies keeps its budget on the base
and on the ECO revision, in both modes and at both corners; the closest are
the setup of channel 1's rx_data[9] (+0.028 ns) and the hold of channel 1's
scan_in[1] (+0.112 ns), on both revisions.

9.5 Crossings and exceptions
----------------------------

The crossings between clk and apb_pclk are the bridge's req and ack, the
synchronized resets and core_half_reset, each into a dpm_sync or dpm_rst_sync,
and the held address, data, direction and read data, which are sampled only
after the synchronized req or ack. Each crossing is bounded by set_max_delay of
10 ns without clock latency, with its hold check removed. 10 ns is less than
one clk period, so held data settle before the synchronized handshake samples
them.

Each reset port also enters a synchronizer in the other domain (rst_n the APB
domain's dpm_rst_sync, apb_presetn the core half's dpm_sync). Those two paths
carry the port's own 10 ns budget on top of the 10 ns crossing, and are bounded
at 20 ns. There are no multicycle paths and no false paths inside one clock.

10 Floorplan
============

10.1 Die and core
-----------------

The core width is set by the macro row. Four macros of 683.1 um, three 100 um
channels and two 20 um strips give 3072.4 um, rounded up to the site grid as
3072.8 um. The eight macros cover 8 x 683.1 x 416.54 um = 2.276 mm2. With an
estimated 0.45 mm2 of standard cells at both levels, 44% utilization needs a
core of 6.20 mm2, so the height is 2018.2 um (742 rows). The core is therefore
3072.8 by 2018.2 um, an aspect ratio of 1.52. The die adds 10 um on each side
for the pins. The height is set again from the synthesized cell area so that the
starting utilization stays 44%.

10.2 Macros
-----------

The banks form a north row and a south row, 20 um inside the core edges. Each
macro has its port 0 data pins on its bottom edge and its control pins near the
bottom of its left edge. Port 1 pins, tied off, lie on the top and right edges
(addr1[8:7] on the bottom edge). The orientations turn every bottom edge toward
the central band and put the control pins of each pair into channels c1 and c3
(c1' and c3'). The placement is given in the following table, with x of the
macro's lower left corner in core coordinates.

====  =====  ========  ===========  ==============  ==================
Bank  Row    x (um)    Orientation  Control pins    Port 1 edges face
====  =====  ========  ===========  ==============  ==================
B0    North  20.0      MY           c1              West strip, north strip
B1    North  803.1     R0           c1              c2, north strip
B2    North  1586.2    MY           c3              c2, north strip
B3    North  2369.3    R0           c3              East strip, north strip
B4    South  20.0      R180         c1'             West strip, south strip
B5    South  803.1     MX           c1'             c2', south strip
B6    South  1586.2    R180         c3'             c2', south strip
B7    South  2369.3    MX           c3'             East strip, south strip
====  =====  ========  ===========  ==============  ==================

The south row sits at y = 20.0 um and the north row at y = 1581.7 um, leaving a
central band 1145 um high. The 20 um strips give the port 1 pins routing access
and room for taps. The channels carry buses only. They get placement blockages,
buffers aside, so the placer does not fill their mouths, and the macro halos
leave room for pin access and taps.

The floorplan is sketched below::

     N  [B0 MY]c1[B1 R0]c2[B2 MY]c3[B3 R0]        host pins over c1, c2, c3
     W  u_chan0 (R0) | bank slices 0-3             | u_chan1 (MY)   E
        ch0, seq0    | host lanes, arbiter,        | ch1, seq1
                     | crossbar, clock root        |
                     | splitter, tracker, regs     |
                     | bank slices 4-7             |
     S  [B4 R180]c1'[B5 MX]c2'[B6 R180]c3'[B7 MX] APB c1', cmd cpl c2', scan clk rst c3'

10.3 Partitions
---------------

u_chan0 sits at the west end of the central band and u_chan1 at the east end,
both at mid-height, 20 um inside the core edge. u_chan0 is placed R0 and u_chan1
MY. Each is about 300 by 400 um (estimate, 4500 cells at about 47%
utilization). Its formatter and sequencer-status pins lie on its outer edge,
facing the die edge. Its clock pin and all other pins lie on the edge facing the
center. The partition routes signals on met1 to met4 and has met4 power pins,
so the top routes over it on met5. Each signal pin but the clock has one port
buffer, placed beside the pin after global placement, on a net that no later
repair changes, so that the partition's own metal on a pin's net is a short
stub (at most 50 um from pin to cell and 50 um of wire, flow/scripts/pin_stubs.py).
The top's antenna check sees a partition copy only through its abstract, and
in the layout the stub belongs to the top's net. The abstract therefore gives
each input the gate area of the partition's cells on its net less the stub's
side area over the lowest ratio that the rule allows on a net that a cell
drives, and each output the diffusion area at which the rule allows its
drivers' ratio less the stub's side area over the smallest gate area of a cell
input. A top net that the top's repair keeps under the ratio then stays under
it with the stub.

10.4 Pin sides
--------------

The top-level pins are placed as in the following table.

=====  ====  ============================================  ==========================
Edge   Pins  Interfaces                                    Position
=====  ====  ============================================  ==========================
West   143   ch0_* (70), seq0_* (69), scan chains 0 and 1  Mid-height, beside u_chan0
East   143   ch1_* (70), seq1_* (69), scan chains 2 and 3  Mid-height, beside u_chan1
North  155   host_*                                        Spread over c1, c2 and c3
South  83    apb_*                                         Over c1'
South  84    cmd_* (73), cpl_* (11)                        Over c2'
South  28    scan_en, scan chains 4 to 15, test_mode,      Over c3'
             clk, rst_n
=====  ====  ============================================  ==========================

After global placement each port's buffer is moved to the core edge beside its
pin, so that the board's driver sees only the pin's own wire, and a delay cell
chosen as a port buffer becomes buf_4. Repair then sizes the buffer for the
run to the logic, and hold repair adds delay only where hold needs it. The
repair buffer at the head of the test_mode net moves beside its pin too, and
each port's net is then held (dont_touch), so that no later repair puts a cell
between a pin and its first cell; ECO B places its two write data input
buffers beside their pins in the same way. A chip sees the top only through
its LEF, and in the chip's layout the top's metal on a pin's net belongs to the
chip's net, as the partition's does at the top (section 10.3). The top's pins
are therefore held to the partition's limits (at most 50 um from pin to cell
and 50 um of wire; an unread input has no metal but its pin), and the top's
LEF states each stub in its antenna areas in the same way
(flow/scripts/pin_stubs.py, pin_antenna.py).

10.5 Channel tracks
-------------------

met5 runs horizontally over the macros, so all north-south traffic through a
macro row uses met2 (pitch 0.46 um) and met4 (pitch 0.92 um) in the channels.
A 100 um channel holds 217 met2 and 108 met4 tracks. The met4 power straps at
a 27.14 um pitch take about 21 met4 tracks, which leaves about 304 free tracks.
The nets per channel are counted in the following table, against a limit of
60% (182 nets).

=======  ================================================  ====  =====
Channel  Nets                                              Nets  Share
=======  ================================================  ====  =====
c1       52 host, 32 control of B0 and B1                  84    28%
c2       52 host, 22 port 1 ties of B1 and B2              74    24%
c3       51 host, 32 control of B2 and B3                  83    27%
c1'      83 APB, 32 control of B4 and B5                   115   38%
c2'      84 command and completion, 22 port 1 ties         106   35%
c3'      28 scan, test, clock and reset, 32 control        60    20%
=======  ================================================  ====  =====

The busiest channel, c1', stays under the 152 nets that half the free tracks
would allow. The crossbar reaches the banks' data pins from the central band,
which has ample horizontal capacity on met1, met3 and met5, and the lane buses
do not enter the channels.

10.6 Power grid
---------------

The top grid has met1 rails, met4 vertical straps in the band and channels, and
met5 horizontal straps over the whole die. Macro grids join the SRAM rings (met3
and met4), and the partitions' met4 straps join met5. Supply is fed at the met5
strap ends on the west and east edges. The static IR-drop limit of 2.5% per rail
is shared, 1.75% at the top and 0.75% inside the partition, with each SRAM taken
at 6 mW.

11 Size and power
=================

11.1 Cell estimates
-------------------

The cell estimates by unit are given in the following table. The cell figures
are estimates. The flops are counted from the RTL before synthesis.

==================  =========  ==============  ===============  ============
Unit                Instances  Cells each      Total at 48      Flops (RTL)
==================  =========  ==============  ===============  ============
dpm_split           1          3,500           3,500            936
dpm_arb             1          600             600              16
dpm_xbar            1          2,500           2,500            132
dpm_bank            8          200             1,600            728
dpm_host            1          4,000           4,000            1,744
dpm_track           1          250 per entry   12,000           1,330
Registers, MBIST    3          2,500           2,500            175
dpm_rst_sync        1          2               2                2
Top level                                      26,702           5,063
dpm_chan            2          4,500           9,000            3,288
Total                                          35,702           8,351
==================  =========  ==============  ===============  ============

A bank is estimated at 200 cells, a little above the 150 first assumed. Its 91
flops hold the input, SRAM-stage and read-data registers with a one-bit
expected value, and its compare is 32 XOR gates against that bit (section
7.4).

The first synthesis (runs record R002) counted more than the estimate. The
measured counts, from synthesis with the flow's settings (flow/common.mk), are
given in the following table; cells of the top level exclude the macros and
the partitions, which are counted apart.

==================  =========  ===============  ===============
Unit                Instances  Cells, depth 48  Cells, depth 16
==================  =========  ===============  ===============
dpm_split           1          3,377            3,377
dpm_arb             1          478              478
dpm_xbar            1          4,335            4,335
dpm_bank            8          281 each         281 each
dpm_host            1          6,822            7,426
dpm_track           1          12,109           4,272
dpm_apb, dpm_regs   2          418              418
dpm_mbist           1          303              303
Top level                      30,185           22,952
dpm_chan            2          8,431 each       8,518 each
Total                          47,047           39,988
==================  =========  ===============  ===============

The FIFOs, queues and beat buffers are flip-flop arrays whose every stored bit
carries its read multiplexer, which the estimate undercounted; the tracker
costs about 250 cells an entry, as planned. No depth in the accepted range
reaches 36,000 cells, so TRACK_DEPTH is set to 16, the value nearest it, and
the planned size is corrected to about 40,000 cells. Nothing was added or
removed to reach a size. The host port grew between the
two counts when its skid register was added (R003), by about 600 cells.

11.2 Flop inventory
-------------------

The flops are counted per group from the RTL before synthesis in the following
table, with the gate that covers each group.

===================  ==================================================  =====  ===============================
Unit                 Group                                               Flops  Gate
===================  ==================================================  =====  ===============================
dpm_chan (2)         FIFO storage, 2 x 2 x 16 x 32                       2,048  Entry gates under the partition gate
dpm_chan (2)         CRC, counters, queues, ring positions, lane and     1,240  Partition gate
                     output registers
dpm_host             Read beat buffers 2 x 4 x 64, write 2 x 2 x 64      768    Entry gates under the lane gates
dpm_host             Part queues 2 x 4 x 45, order queue 4 x 17          428    Entry gates under the lane gates
dpm_host             Lane requests, ring state, beat stage, output       548    Host lane gates
dpm_split            Command, cut state, part queues 2 x 4 x 92,         936    Splitter gate, entry gates
                     order queue 2 x 17, events
dpm_track            Entries 48 x 26, event stage, pointers, output      1,330  Tracker gate, entry gates
dpm_bank (8)         Input, SRAM-stage and read-data registers, one-bit  728    Bank gates
                     expected value, 8 x 91
dpm_xbar             Lane read registers 4 x 33                          132    Crossbar gate
dpm_arb              Round-robin pointers 8 x 2                          16     Arbiter gate
dpm_mbist            Sequencer, one-bit pattern and status               37     Self-test gate
dpm_regs             CTRL, BAND, bridge core half and its reset hold     44     Register-file gate
dpm_apb              Held request, read data, RESET_STATUS, slave state  82     PSEL gate
Synchronizers        dpm_sync and dpm_rst_sync flops in both domains     14     None
Total                                                                    8,351
===================  ==================================================  =====  ===============================

About 8,337 of 8,351 flops (99.8%) are behind a clock gate, against the
specification's minimum of 90% and the 95% aimed at. Only the synchronizer
flops are ungated.

11.3 Idle power
---------------

Idle means both channels and the host port idle, with no command outstanding.
Every unit gate is then closed, and only the trunk from the clock pin to the
gates, the gates' clock pins, the 14 synchronizer flops and the APB clock tree
toggle. The estimate below rests on these assumptions:

* a clocked flop takes 0.046 pJ per cycle and a clock gate 0.040 pJ, from the
  clock-pin power and capacitance of sky130_fd_sc_hd__dfxtp_1 and
  sky130_fd_sc_hd__sdlclkp_1 at tt_025C_1v80;
* clock wire has 0.2 fF per um, and the ungated trunk is about 4.4 mm with 15
  buffers and 24 gates;
* at full load, both channels and both host lanes stream, every bank's gate is
  open, and about 2,600 flops are clocked each cycle;
* the logic and data wires at full load (lane, bank and host buses, CRC) take
  about 140 pJ per cycle.

The resulting standard-cell power is given in the following table (estimates).

=================================================  ==========  =========
Part                                               Full load   Idle
=================================================  ==========  =========
Ungated trunk and gate clock pins                  0.4 mW      0.4 mW
Gated branches, leaf wiring and entry gates        2.9 mW      0
Clocked flops                                      9.0 mW      0.05 mW
Logic and data wiring                              10.5 mW     0
APB domain                                         0.1 mW      0.1 mW
Leakage                                            < 0.01 mW   < 0.01 mW
Total                                              22.9 mW     0.55 mW
=================================================  ==========  =========

Idle power is therefore about 2.4% of full load (estimate). With three times
the trunk power and half the logic power it would be about 7%, still under the
specification's 15%. The figures are measured on the sustained run's active and
idle windows once the design is routed.

12 ECO hooks
============

The base revision carries what both ECOs need, so that each changes the top
level only:

* each partition exports its inbound FIFO level (rx_level, 0 to 16) and a
  mid-sector stall flag (stall) from the first synthesis, and CHAN_STATUS shows
  both as live status;
* CHAN_STATUS bits 17:16 are reserved (read 0, writes ignored) for the per-channel
  overrun flags of ECO B, in which a set and a write-1-to-clear in one cycle
  leave the flag set;
* ECO A's threshold of 12 of 16 entries compares rx_level at the top.

12.1 ECO revision
-----------------

The ECO revision is made on the signed-off top's routed database by
eco_round.tcl, which runs eco/eco_a.tcl and then eco/eco_b.tcl. Their RTL
changes are the patches eco/eco_a.patch and eco/eco_b.patch, which make applies
to a copy of the sources in build/eco together with the bench patch
eco/eco_bench.patch. That copy is synthesised as the base was, and equivalence
compares the ECO database with its netlist. The frozen sources and scripts
are not changed, so make still rebuilds the base. The behaviour is given in
*Dual-Actuator Data Path Manager: Interface*, section 11.

The netlist changes are listed in the following table. Registers take the
names that synthesis of the changed RTL gives them, and each new flop is
clocked from the leaf net of a reference register of the same clock and
joins the scan chain right after it.

======================================  ======  ======================================================
Change                                  Cells   Placement and connections
======================================  ======  ======================================================
Priority counts, 3 bits per channel     24      Flops on the arbiter's gated clock leaf, after
                                                first_lane[0] in its chain; next state from lane_gnt
                                                at the partition pin
Host lane hold, one per host lane       26      Beside that lane's arbiter logic; bank compare, a NAND
                                                with each channel's urgent request and an AND with the
                                                lane's request, which then feeds the arbiter
Write data bits 17:16                   4       Flops beside bridge_wdata[3] on the APB clock, with an
                                                input buffer each
CHAN_STATUS decode and clear            5       From bridge_addr and the access strobe
Overrun flags                           6       Flops on clk beside core_enable, set and clear logic
Read data bits 17:16                    4       Flops beside bridge_rdata[13]; each replaces the tie
                                                cell ahead of apb_prdata's bit, which is removed
======================================  ======  ======================================================

The host lane's path from its bank register through the arbiter to its own
write pointer had 0.44 ns to spare in the base (run R014), and the hold adds
three stages to it. The hold logic is therefore placed beside the lane's
arbiter logic rather than between the lane and the arbiter, and it taps the
lane's bank and request where they reach the arbiter, behind the repeaters
of the base. The channel's urgent request is one AND-OR stage (a32o) from the
level bits, because the partition's status pins reach the arbiter about as
late as the host lanes' requests. Channel 1's level bits are taken behind the
base repeaters that carry them 1 mm toward the register block, which take
buf_8, and not at the partition pin, whose output already drives 44 loads
inside the partition. The arbiter lies beside channel 0, so channel 1's grant
crosses 1.8 mm back on two repeaters. The grant's output NAND of each channel
takes nand2_8 and its repeaters buf_12, because the hold terms lengthen every
path that ends there. The count logic is placed beside the count flops. The CHAN_STATUS decode takes address bits that lie up to 0.5 mm apart,
so its cells are OR gates and ANDs with an inverted input, whose outputs are
buffered.

Every new cell is sized for the wire and loads on its output. Each logic cell
on a path through new cells with less than 0.4 ns of setup slack then takes
the next drive strength of its kind, base cells included; the nets that the
ECO left alone are timed with sign-off's parasitics and the new ones are
estimated from placement. The rounds time the partition copies with a view
whose input setup arcs and clock-to-output delays state the budgets of
section 9.4 (flow/scripts/budget_view.py), so that a path through the ECO is
sized until it keeps the budgets of the partition pins that it crosses. In the
first release the rounds timed the partition with its flow view, and channel
1's grant path, lengthened by the hold terms, met timing only because the
partition had time to spare behind its pin: it arrived 0.57 ns past its
8.6 ns budget in run R022 (0.31 ns in the trial of run R023). Only new and resized cells are placed, every other
cell is locked in legalisation, and only the nets whose pins changed are
routed again. The placement estimate of a routed net that gains pins reads far
low (30 fF against 191 fF on the host lane's bank repeater in run R016), so
after detailed routing the wires are extracted with the kit's slow-corner
rules and the same paths are sized once more, to 0.15 ns. Diodes then repair
antenna violations, and a pin that is still over the ratio gets a buffer beside
it.

Release 1.1 changes this section from the first release in the budget view
that the rounds time the partition with, and in the sizing of channel 1's
grant return and level repeaters that follows from it; the RTL patches are
unchanged. ECO A leaves scan inputs where the chain put them when it moves
a lane request's arbiter loads behind the hold, and ECO B drives each overrun
read data bit through a repeater on its 1 mm to the APB half. In run R028 ECO
A adds 51 cells and moves 0.083%, and ECO B adds 21 and moves none; channel 1's
grant keeps its budget with +0.668 ns to spare, and the worst flat path through
the ECOs' cells has +0.726 ns of setup slack at ss_100C_1v60, against +0.066 ns
for the base's worst path.

13 Protocol models
==================

13.1 Models and checks
----------------------

The sector ring and the tracker's update pipeline were model-checked in Murphi
before their RTL was written. ``make model`` runs both with rumur on two threads
and fails a model that runs past 300 s. The models are listed in the following
table, with the state counts of their last runs.

==========  ====================================================  ======================================  ==================
Model       Scope                                                 Size                                    States
==========  ====================================================  ======================================  ==================
ring.m      Part, sector ring and completion protocol of one      3 parts of 1 or 2 sectors, sectors of   6.5 million, 142 s
            actuator, one message or ring access per rule         2 words, a ring of 2 slots, positions
                                                                  modulo 16, queues of 2
tracker.m   Tracker update pipeline cycle by cycle, one rule      2 entries, at most 2 parts a command    2.2 million, 176 s
            choosing the events and one moving every register
==========  ====================================================  ======================================  ==================

ring.m treats any message that a state does not expect as an error. It checks
that no side writes, pads, skips or reads a ring word that the other side has
not released, that the host lane and the formatter see the right word of the
right sector and part, and that a part completes only after its status and its
host-lane end, with error bits that match what happened. It also checks that
every run can reach the state in which all parts have completed. tracker.m
checks that no update is lost (each entry's count plus the events still in the
pipeline equals two per part cut less the done events issued), that
completions leave in order with the right status, that no event names a retired
entry, and that the tracker drains.

Each model leaves out what the other covers and what does not bear on the
protocol:

* ring.m has one actuator, and one part is one command. Word timing and bank
  arbitration are left out (a ring access is one atomic step), the CRC result
  is chosen freely, and beat packing, the host lane's beat buffer and the
  tracker pipeline are not modelled;
* tracker.m replaces tags and the status encoding by a command number and three
  error bits, leaves out the splitter's band arithmetic (a command has 0, 1 or 2
  parts on alternating actuators, a write only 1) and every data path, and
  raises CRC events only for the oldest read part of channel 0 that still lacks
  its host-lane event.

13.2 Findings
-------------

The models found the faults in the following table. Each model keeps a switch
for the first-written rule (RANGE, ONE_DONE_EVENT and STATUS_ANY_TIME in
ring.m, MERGE in tracker.m), and setting it brings the counterexample back.

=====================================  ==================================================  =============================================
Rule as first written                  Counterexample                                      Decision
=====================================  ==================================================  =============================================
Ring positions modulo two region       A side that turns from producer to consumer with    Positions of 13 bits, modulo four region
sizes (12 bits)                        the ring full finds the other side exactly 2048     sizes (section 4.1)
                                       words away, and the host lane reads the wrong word
One done event per part: the status    A failed write completes before the host has sent   Two done events per part, and the tracker
for a write, the host lane's end for   its data. A read completes on its last beat, and    adds two per cut (section 5.1)
a read                                 its late status then names a retired entry
A formatter that may move a later      The channel pads a failed read part from the        A rule of the sequencer port, given in
part's words before the failed part's  wrong sector, and the host lane reads the wrong     *Dual-Actuator Data Path Manager: Interface*,
status                                 word                                                section 5
Tracker entries that take one done     An update is lost and the command never             Same-cycle events are merged per entry
event a cycle                          completes                                           (section 5.2)
=====================================  ==================================================  =============================================

Each counterexample is also a bench run: the ring positions in ``test=ring``,
the done events in ``test=seq_error`` (failed writes, read statuses arriving
long after the data) and ``test=same_end``, and the merge in ``test=same_end``.
The formatter rule is a condition on the outside, which the bench's formatters
obey.
