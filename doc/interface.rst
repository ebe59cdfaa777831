.. ------------------------------------------------------------------
.. interface.rst
.. Ports and registers of the data path manager
.. ------------------------------------------------------------------

===================================================
Dual-Actuator Data Path Manager: Interface
===================================================

1 Ports
=======

The block dpm has 636 pins in nine groups. All interfaces but APB
run on clk. The interfaces are listed in the following table, with the edge of
the die on which their pins lie and their input and output delays in the func
and shift modes. The delays count from the mean clock arrival at the registers
(*Dual-Actuator Data Path Manager: Specification*, section 9.2).

==================  ==========================================  =====  ========  ===========  ======
Prefix              Interface                                   Edge   Clock     func         shift
==================  ==========================================  =====  ========  ===========  ======
``cmd_``            Host command in                             South  clk       6.0 ns       10 ns
``cpl_``            Completion out                              South  clk       6.0 ns       10 ns
``seq0_``           Sequencer 0, part out and status in         West   clk       6.0 ns       10 ns
``seq1_``           Sequencer 1                                 East   clk       6.0 ns       10 ns
``ch0_``            Formatter 0, disk read in, disk write out   West   clk       5.3 ns       10 ns
``ch1_``            Formatter 1                                 East   clk       5.3 ns       10 ns
``host_``           Host data, 64-bit read and write beats      North  clk       6.7 ns       10 ns
``apb_``            APB slave                                   South  apb_pclk  10 ns        10 ns
``scan_``, test     Scan and test mode                          South  both      static       10 ns
==================  ==========================================  =====  ========  ===========  ======

Each port is driven by a sky130_fd_sc_hd__buf_2 and loaded with 20 fF for
timing. All signals are active high unless their name ends in _n.

2 Conventions
=============

A transfer on a valid and ready pair happens at a rising edge of its clock at
which both are 1. The rules below hold for every such pair at the ports:

* valid, once 1, stays 1 with its payload unchanged until the transfer, except
  where a reset or a rule of this document says otherwise;
* the block never makes a ready output depend on the valid input of the same
  pair;
* a receiver may hold ready low for any number of cycles.

The outside must not make cpl_ready, host_rd_ready or the formatters' rx side
wait for cmd_ready, host_wr_ready or any other input of the block to move, or
the block can deadlock. Write data of actuator k, for example, enter the buffer
only after the host lane has read all earlier read data of that actuator from
the buffer.

A sector is 4096 bytes, 1024 words of 32 bits or 512 beats of 64 bits. Words go
in LBA order, and in a 64-bit beat bits 31:0 hold the earlier word. Byte 0 of a
word is bits 7:0.

3 Clock, reset and test ports
=============================

The clock, reset and test ports are listed in the following table.

===============  ===  =====  ==========  ========  =====================================================
Port             Dir  Width  Clock       Budget    Description
===============  ===  =====  ==========  ========  =====================================================
clk              in   1      -           -         Core clock, 75 MHz in func, 25 MHz in shift
rst_n            in   1      clk         10 ns     Core reset, active low, asserted asynchronously
apb_pclk         in   1      -           -         APB clock, 40 MHz in func, 25 MHz in shift
apb_presetn      in   1      apb_pclk    10 ns     APB reset, active low, asserted asynchronously
scan_en          in   1      both        10 ns     1 in shift, 0 in func
test_mode        in   1      static      10 ns     1 in shift, 0 in func
scan_in          in   16     per chain   10 ns     Scan chain inputs, shift only
scan_out         out  16     per chain   10 ns     Scan chain outputs, shift only
===============  ===  =====  ==========  ========  =====================================================

clk and apb_pclk are asynchronous to each other in func. Both must run while
either reset is asserted. Both resets are asserted asynchronously and released
through a synchronizer in the block. apb_presetn must stay low for at least
four cycles of apb_pclk (100 ns) and rst_n for at least one cycle of clk. The
core's internal reset ends at the second or third rising edge of clk after rst_n
rises.

In shift, scan_en and test_mode are 1, every flop shifts and the resets pass
their synchronizers unchanged. Chains 0 and 1 run through channel 0, chains 2
and 3 through channel 1, chains 4 to 14 through the rest of the clk domain and
chain 15 through the apb_pclk domain. Each chain is clocked by its own domain's
clock. The buffer contents are not kept through shift.

4 Command and completion
========================

The command and completion ports are listed in the following table.

===============  ===  =====  =====  ======  ============================================================
Port             Dir  Width  Clock  Budget  Description
===============  ===  =====  =====  ======  ============================================================
cmd_valid        in   1      clk    6.0 ns  Command offered
cmd_ready        out  1      clk    6.0 ns  Command taken when both are 1
cmd_write        in   1      clk    6.0 ns  1 for a write (host to disk), 0 for a read
cmd_tag          in   6      clk    6.0 ns  Tag, returned with the completion and every read beat
cmd_lba          in   48     clk    6.0 ns  First LBA
cmd_count        in   16     clk    6.0 ns  Sectors, 1 to 65535, or 0 (invalid)
cpl_valid        out  1      clk    6.0 ns  Completion offered
cpl_ready        in   1      clk    6.0 ns  Completion taken when both are 1
cpl_tag          out  6      clk    6.0 ns  Tag of the completed command
cpl_status       out  3      clk    6.0 ns  Bit 0 CRC error, bit 1 media error, bit 2 invalid
===============  ===  =====  =====  ======  ============================================================

cmd_ready is 1 only while CTRL.core_enable is 1, no self-test is requested or
running, the completion tracker has a free entry (TRACK_DEPTH, 16 in this
revision) and the previous command has been cut into parts. A command of
count 0 is accepted and completes with status 100 (binary) and no data. LBA
arithmetic is modulo 2^48, and BAND is sampled when a command is accepted.

Every accepted command gets exactly one completion, in the order of acceptance.
cpl_valid stays 1 with its tag and status until cpl_ready. A read completes
only after all of its beats have been taken on host_rd and every part's status
has arrived. A write completes only after all of its data have been taken on
host_wr and written to the buffer, and every part's status has arrived, also
when a part failed. With the completion port free, cpl_valid rises 4 cycles
after the later of the command's last part status and its last beat taken on
host_rd, but a write completes no sooner than 8 cycles after its last beat
taken on host_wr, once its data are in the buffer. With the host lane and the
banks free, that is 8 to 9 cycles after the beat. The status bits are the OR
over the command's parts, as in the following table.

===  ============  ==============================================================
Bit  Name          Set when
===  ============  ==============================================================
0    CRC error     A read sector failed its CRC-32 or its framing
1    Media error   A sequencer reported an error for one of the command's parts
2    Invalid       cmd_count was 0
===  ============  ==============================================================

The block does not check tags. A tag may be used again from the cycle of its
completion's transfer on. Two outstanding commands must not share a tag, since
their read beats could not be told apart.

5 Sequencer ports
=================

The ports of sequencer k (k = 0 or 1) are listed in the following table. Their
pins lie beside the formatter of the same actuator.

==================  ===  =====  =====  ======  ========================================================
Port                Dir  Width  Clock  Budget  Description
==================  ===  =====  =====  ======  ========================================================
seqk_part_valid     out  1      clk    6.0 ns  Part offered
seqk_part_ready     in   1      clk    6.0 ns  Part taken when both are 1
seqk_part_write     out  1      clk    6.0 ns  1 for a write part
seqk_part_lba       out  48     clk    6.0 ns  Actuator LBA of the first sector
seqk_part_count     out  16     clk    6.0 ns  Sectors, 1 to the band size
seqk_stat_valid     in   1      clk    6.0 ns  Part status, one-cycle event, always taken
seqk_stat_error     in   1      clk    6.0 ns  1 if the part ended with an error
==================  ===  =====  =====  ======  ========================================================

A command is cut at band boundaries. With band size B = 16 << band_code and
s = 4 + band_code, sector lba goes to actuator lba[s] at the actuator LBA
((lba >> (s + 1)) << s) | (lba & (B - 1)). Each part lies within one band, and
the parts of actuator k are offered in command order and in LBA order. A part
is offered on seqk_part_valid only after channel k has queued it, so its status
can come back at any time after the sequencer takes it. Channel k holds up to
four parts besides the one it is working on, so sequencer k is offered at most
five parts of actuator k whose data have not all passed the channel, and at most
eight whose status has not come back.

The sequencer gives exactly one status per part, in part order, as a one-cycle
pulse of seqk_stat_valid. For a read part the status comes at least one cycle
after the transfer of the CRC word of the part's last whole sector. For a write part it comes after the
formatter has taken the part's last CRC word, or after it has stopped taking the
part's data on an error. An error status must come before the formatter moves
any word of a later part, because the block counts the sectors that a failed
read part delivered when the status arrives. A status that names no
outstanding part (after a core reset, for example) is ignored.

6 Formatter ports
=================

The ports of formatter k are listed in the following table.

===============  ===  =====  =====  ======  ==============================================================
Port             Dir  Width  Clock  Budget  Description
===============  ===  =====  =====  ======  ==============================================================
chk_rx_valid     in   1      clk    5.3 ns  Disk read word offered
chk_rx_ready     out  1      clk    5.3 ns  Word taken when both are 1
chk_rx_data      in   32     clk    5.3 ns  Data word, or the CRC word
chk_rx_last      in   1      clk    5.3 ns  Marks word 1025 of a sector (the CRC word)
chk_tx_valid     out  1      clk    5.3 ns  Disk write word offered
chk_tx_ready     in   1      clk    5.3 ns  Word taken when both are 1
chk_tx_data      out  32     clk    5.3 ns  Data word, or the CRC word
chk_tx_last      out  1      clk    5.3 ns  Marks word 1025 of a sector (the CRC word)
===============  ===  =====  =====  ======  ==============================================================

A formatter sector is 1025 words, 1024 data words followed by their CRC-32. The
CRC is that of IEEE Std 802.3 over the 4096 data bytes (as Python's zlib.crc32),
with data[31:0] holding the CRC value. The conventions and check values are in
*Dual-Actuator Data Path Manager: Specification*, section 6.

On rx, sectors are framed by count. Every 1025th word is taken as a CRC word,
and rx_last must mark it. A sector whose CRC mismatches, whose CRC word lacks
rx_last, or that has rx_last on an earlier word fails, and the next word starts a
new sector regardless. The formatter sends the sectors of read parts in part
order and finishes every sector it starts. rx_ready is 1 while the block is out
of reset, no self-test runs and the 16-word inbound FIFO has room. It does not
wait for a part. A word taken while the channel holds no read part, such as the
rest of a sector cut by a core reset, is dropped and reaches no later part. A
cycle with rx_valid 1 and rx_ready 0 inside a sector (words 2 to 1025) is a
stall, shown in CHAN_STATUS.

On tx, a sector starts only when the host has sent all of its data and 8 of its
words wait in the block, and tx_last marks the generated CRC word. A cycle with
tx_ready 1 and tx_valid 0 inside a sector is a stall, also shown in CHAN_STATUS.
Both stalls can also occur while the ring has room, when other lanes that start
and stop often, such as a host lane fed by short bursts of write beats, take
more than one of the channel's bank slots per sector.

After a write part's error status the formatter must take no more words of that
part. tx_valid can stay 1 with words of the failed part for up to three cycles,
counting the cycle of the status, and then falls without a transfer. The part's
remaining words are dropped, and the next part's words follow only after the
flush. An error status that comes after the formatter has taken the part's last
CRC word flushes nothing.

7 Host data port
================

The host data ports are listed in the following table.

===============  ===  =====  =====  ======  ================================================================
Port             Dir  Width  Clock  Budget  Description
===============  ===  =====  =====  ======  ================================================================
host_rd_valid    out  1      clk    6.7 ns  Read beat offered
host_rd_ready    in   1      clk    6.7 ns  Beat taken when both are 1
host_rd_data     out  64     clk    6.7 ns  Two words, bits 31:0 the earlier
host_rd_tag      out  6      clk    6.7 ns  Tag of the command
host_rd_sector   out  16     clk    6.7 ns  Index of the sector within its command, from 0
host_rd_last     out  1      clk    6.7 ns  Marks the 512th beat of a sector
host_wr_valid    in   1      clk    6.7 ns  Write beat offered
host_wr_ready    out  1      clk    6.7 ns  Beat taken when both are 1
host_wr_data     in   64     clk    6.7 ns  Two words, bits 31:0 the earlier
===============  ===  =====  =====  ======  ================================================================

Read beats follow these rules:

* the 512 beats of a sector come in order, with host_rd_last on the last;
* no beat of a sector leaves before the sector's CRC word has been received;
* the sectors of one actuator come in part order, and in LBA order within a part;
* the beats of the two actuators alternate when both have beats, so sectors of
  one command, or of two commands, may interleave beat by beat;
* a sector that failed its CRC is delivered as received, and its command
  completes with the CRC error bit;
* a sector that a failed read part did not deliver is still sent, with stale
  data, and its command completes with the media error bit.

With the host lane, the banks and the host port free, a sector's first beat is
on host_rd 12 cycles after its CRC word is taken.

Write beats carry the data of write commands in the order the commands were
accepted, and in LBA order within a command, 512 beats per sector. The host
sends every sector of every write command, also when a part of it fails.
host_wr_ready is 1 only when the host lane of the next beat's actuator is
writing that beat's part or the actuator's previous write part, and has room for
the beat. A beat taken early waits in the lane, and write data enter the buffer
only after the lane has read every earlier read sector of the actuator.
host_wr_ready is 0 while a self-test runs.

8 APB port and registers
========================

8.1 APB transfers
-----------------

The APB ports are listed in the following table.

===============  ===  =====  ========  ======  =====================================================
Port             Dir  Width  Clock     Budget  Description
===============  ===  =====  ========  ======  =====================================================
apb_psel         in   1      apb_pclk  10 ns   Select
apb_penable      in   1      apb_pclk  10 ns   Access phase
apb_pwrite       in   1      apb_pclk  10 ns   1 for a write
apb_paddr        in   12     apb_pclk  10 ns   Byte address, 32-bit aligned
apb_pwdata       in   32     apb_pclk  10 ns   Write data
apb_prdata       out  32     apb_pclk  10 ns   Read data, valid with apb_pready
apb_pready       out  1      apb_pclk  10 ns   Ends the access phase
apb_pslverr      out  1      apb_pclk  10 ns   Error, valid with apb_pready
===============  ===  =====  ========  ======  =====================================================

A RESET_STATUS access and a refused CTRL write end with no wait state. Every
other access has wait states. An access to a core register crosses to clk and
back through a four-phase handshake, which takes a few cycles of apb_pclk. The
count is not fixed, and the bench measures it. Every access, RESET_STATUS
included, waits with apb_pready 0 while the APB half is in reset and while the
core half is in reset or coming back from it (*Dual-Actuator Data Path Manager:
Specification*, section 8.3). The core half is back 15 clk cycles after both
resets have ended. apb_pslverr is 1 only for a refused CTRL write, since every
other access completes without error. Addresses are decoded on all 12 bits, so
an address that differs from a register's in any bit, bits 1:0 included, is
undefined. Undefined addresses read 0 and ignore writes, with apb_pslverr 0.
Writes to read-only registers and bits are ignored.

8.2 Register map
----------------

The registers are listed in the following table. Core registers live in the
clk domain and are reached through the bridge. RESET_STATUS lives in the
apb_pclk domain.

=======  ============  ======  ======  ================  ===================================
Address  Name          Domain  Access  Reset value       Function
=======  ============  ======  ======  ================  ===================================
0x000    ID            Core    RO      0x4450_4D01       Block identifier
0x004    CTRL          Core    RW      0x0000_0000       Core enable
0x008    BAND          Core    RW      0x0000_0000       Band size
0x00C    STATUS        Core    RO      0x0000_1F00       Tracker and idle status
0x010    CHAN_STATUS   Core    RO      0x0000_0000       Channel FIFO levels and stalls
0x014    MBIST_CTRL    Core    WO      0x0000_0000       Self-test start
0x018    MBIST_STATUS  Core    RO      0x0000_0000       Self-test result
0x100    RESET_STATUS  APB     RW1C    0x0000_0001       Core reset record
=======  ============  ======  ======  ================  ===================================

Reset values are those after the reset of the register's domain. Bits not listed
below read 0 and ignore writes.

8.3 Fields
----------

The fields of each register are given in the following table.

============  =====  ==============  ======  =====  ==================================================================
Register      Bits   Field           Access  Reset  Description
============  =====  ==============  ======  =====  ==================================================================
ID            31:0   id              RO      -      0x4450_4D01
CTRL          0      core_enable     RW      0      Opens the command port. Writing 1 while RESET_STATUS.core_reset
                                                    is 1 is refused with apb_pslverr 1 and has no effect
BAND          3:0    band_code       RW      0      Band size 16 << band_code sectors, sampled at each command
STATUS        5:0    track_count     RO      0      Outstanding commands in the tracker
STATUS        8      track_empty     RO      1      No command outstanding
STATUS        9      split_idle      RO      1      No command being cut, part queues empty
STATUS        10     host_idle       RO      1      No host part queued or in progress
STATUS        12:11  chan_idle       RO      0b11   Bit 11 channel 0, bit 12 channel 1 idle (no part, FIFOs empty)
CHAN_STATUS   4:0    ch0_level       RO      0      Channel 0 inbound FIFO level, 0 to 16
CHAN_STATUS   5      ch0_stall       RO      0      Channel 0 stalled mid-sector on rx or tx in the cycle sampled
CHAN_STATUS   12:8   ch1_level       RO      0      Channel 1 inbound FIFO level
CHAN_STATUS   13     ch1_stall       RO      0      Channel 1 stalled mid-sector on rx or tx in the cycle sampled
CHAN_STATUS   17:16  reserved        RO      0      Read 0, writes ignored
MBIST_CTRL    0      start           WO      0      Write 1 to start the self-test. Ignored while an earlier start is
                                                    checked or a test runs. Reads 0
MBIST_STATUS  0      running         RO      0      From a start until the test ends or is refused
MBIST_STATUS  1      done            RO      0      The test of the last start has ended. Cleared by every start that
                                                    is not ignored, a refused one included
MBIST_STATUS  2      pass            RO      0      The test of the last start found no fault. Cleared as done
MBIST_STATUS  3      refused         RO      0      The last start was refused. Cleared by a start
MBIST_STATUS  15:8   bank_fail       RO      0      Bit k: bank k read a wrong value. Cleared when a test starts running
RESET_STATUS  0      core_reset      RW1C    1      Set by an APB reset and while the core is in reset, kept until
                                                    written with 1. A clear in a cycle in which the core is in reset
                                                    leaves it set
============  =====  ==============  ======  =====  ==================================================================

STATUS and CHAN_STATUS are sampled when the core half performs the access. A
self-test start is refused unless the tracker is empty and the splitter, the
host port and both channels are idle.

9 Reset outcomes
================

What each port shows during and after each reset is given in the following
table. "Unchanged" means the port goes on as if there had been no reset.

=================  ======================  ==============================================  =================  ===========================================
Port               During core reset       After core reset                                During APB reset   After APB reset
=================  ======================  ==============================================  =================  ===========================================
cmd_ready          0                       0 until CTRL.core_enable is written 1           Unchanged          Unchanged
cpl_valid          0                       Outstanding commands never complete             Unchanged          Unchanged
seqk_part_valid    0                       0 until a new command is cut                    Unchanged          Unchanged
seqk_stat_*        Ignored                 A status with no outstanding part is ignored    Unchanged          Unchanged
chk_rx_ready       0                       1 from the third or fourth clk edge after       Unchanged          Unchanged
                                           rst_n rises, no part needed. Words taken
                                           before the channel holds a read part are
                                           dropped
chk_tx_valid       0                       0 until a new write sector is ready             Unchanged          Unchanged
host_rd_valid      0                       0 until a new read sector is ready              Unchanged          Unchanged
host_wr_ready      0                       0 until a new write part's data are due         Unchanged          Unchanged
apb_pready         0 from the second or    0 until the core half is back, 15 clk cycles    0                  0 until both halves are back, then a
                   third apb_pclk edge     after the internal reset ends. A waiting                           waiting access runs once
                                           access then starts again and runs once
=================  ======================  ==============================================  =================  ===========================================

A core reset clears CTRL and BAND and sets RESET_STATUS.core_reset. To reopen
the command port, firmware writes 1 to RESET_STATUS, reloads BAND and then sets
CTRL.core_enable. A core reset does not reach the sequencers or formatters, so
firmware aborts their parts first. The buffer contents survive a core reset but
are not used again. An APB reset clears only the APB slave and the bridge and
sets RESET_STATUS.core_reset, and the core registers and all traffic go on.
After any reset, firmware clears RESET_STATUS before it writes 1 to
CTRL.core_enable.

10 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome, or that
the order is free, is given in the following table.

======================================================  ==========================================================================
Requests                                                Outcome
======================================================  ==========================================================================
Lanes request one bank in one cycle                     Round-robin per bank, starting after the last winner there. A loser
                                                        keeps its request and falls one bank behind, and four lanes at one
                                                        bank cost the last three cycles
Channel and host lane at one buffer word                Cannot meet. A side writes a word only after the other has consumed it
Both actuators have a read beat ready                   The lanes alternate beat by beat, and the order between them is free
Both sequencers give a status in one cycle              Both are taken
Several events for one command in one cycle             Merged, none is lost
Self-test start with traffic in flight                  Refused (MBIST_STATUS.refused 1). cmd_ready and new part offers pause
                                                        for three cycles, and no other transfer stalls
Self-test start in the cycle a command is taken         The command is served and the start is refused
Self-test start while a test runs                       Ignored, as is a start while an earlier one is being checked
Command offered while a self-test runs                  cmd_ready stays 0 until the test ends
Tag used again right after its completion               Allowed, no conflict: no beat of the old command follows its completion
RESET_STATUS written with 1 as a core reset begins      The set wins and the bit stays 1
APB access while the core is in reset                   apb_pready stays 0 until the core half is back, then the access runs
                                                        once. This holds for RESET_STATUS too
CTRL write of core_enable 1 while core_reset is 1       Refused with apb_pslverr 1, no effect, also for an access that waited
                                                        through the core reset
Core register write meeting a core reset                Runs after the reset, also when it had reached the core before it, or
                                                        completes before the reset and is cleared by it, order free
Core register read meeting a core reset                 Returns the value from before the reset or from after it, order free
APB write aborted by an APB reset                       Runs once or not at all, order free. No other value is written
BAND written with commands in flight                    Applies from the next command accepted
CTRL.core_enable written 0 with commands outstanding    Closes the command port. Accepted commands are cut, dispatched and
                                                        completed normally
======================================================  ==========================================================================

11 ECO revision
===============

The ECO revision is the base revision with ECO A and then ECO B applied to its
routed database. Everything above holds for it, except where this section
says otherwise. The lanes at each bank are channel 0, channel 1, host lane 0
and host lane 1, and host lane k serves actuator k.

11.1 ECO A: channel priority at the banks
-----------------------------------------

Each channel k has a count of priority grants, 0 to 4, cleared by the core
reset. In a cycle in which some lane requests a bank, channel k is urgent when
its inbound FIFO level (CHAN_STATUS chk_level in that cycle) is 12 or more and
its count is below 4. The count then changes at the cycle's clock edge as
given in the following table. In a cycle in which no lane requests any bank,
or while the self-test runs, the counts keep their values.

=====================================  ===============
Channel k in the cycle                 Count
=====================================  ===============
Granted and urgent                     Plus 1
Granted and not urgent                 Unchanged
Not granted, or not requesting         0
=====================================  ===============

At a bank that an urgent channel requests, neither host lane is granted, and
the bank's round-robin chooses among the channels that request it. A host lane
that is held off keeps its request, as a loser does. At every other bank, and
whenever neither channel is urgent, the round-robin of the base revision
decides. The round-robin pointer of a bank moves past each winner, whoever
wins. A channel therefore wins over the host lanes for at most 4 grants in a
row, and then only by the round-robin until it misses a grant. The base
revision keeps plain round-robin.

11.2 ECO B: overrun flags
-------------------------

CHAN_STATUS bits 17:16 become the overrun flags of the two channels, as given
in the following table. A flag is set in each cycle in which CHAN_STATUS shows
that channel's stall bit as 1, and is cleared by a write of CHAN_STATUS with a
1 in its bit. A set and a clear in one cycle leave the flag set. A core reset
clears both flags, and an APB reset leaves them.

============  =====  ==============  ======  =====  ==================================================================
Register      Bits   Field           Access  Reset  Description
============  =====  ==============  ======  =====  ==================================================================
CHAN_STATUS   16     ch0_overrun     RW1C    0      Channel 0 has stalled mid-sector since the flag was last cleared
CHAN_STATUS   17     ch1_overrun     RW1C    0      Channel 1 has stalled mid-sector since the flag was last cleared
============  =====  ==============  ======  =====  ==================================================================

The other bits of CHAN_STATUS stay read-only, and a write of CHAN_STATUS has no
other effect. In the base revision bits 17:16 read 0 and ignore writes.
