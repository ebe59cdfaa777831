.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------

===================================================
Dual-Actuator Data Path Manager: Design Review
===================================================

The plan was reviewed before any design work, by working concrete cases through
it and recomputing its budgets. Faults R1 to R11 come from that review. The
micro-architecture was reviewed the same way before the RTL was written, which
gave S1 to S5, and the Murphi models of the ring and the tracker then gave M1 to
M3. The first sign-off of the top level showed F1, a budget fault of the plan
that the same working through could have found. Every fault below was fixed, and the fixes are part of *Dual-Actuator Data
Path Manager: Specification*, in the sections named.

Bench runs are named by their plusargs, and the models by their files, which
``make model`` runs. Floorplan, congestion and clock items name the first
placement run, recorded in runs/, or the script that checks them at every later
run. Checks that have not run yet are marked planned.

The faults, their fixes and the tests that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sustained dual read with whole 4 KB slots handed over: each sector loses
       2 to 7 cycles of hand-over, the 16-word inbound FIFO fills within 16
       sectors and rx_ready then drops in mid-sector, while the host rate still
       looks fine.
     - High
     - Each actuator's region is one ring shared word by word, a sector is
       readable once its CRC is checked, and the CRC word takes no lane cycle
       (specification, section 4).
     - ``test=workload`` (fails on any mid-sector stall, prints the host rate
       and the FIFO peaks), ``ring.m``
   * - R2
     - A read split at a band boundary sends beats with one tag from both
       lanes, and the host cannot place them.
     - High
     - Every read beat carries host_rd_sector. A sector's beats come in order
       from one lane, and the order of write data is stated (specification,
       section 3.3).
     - ``test=bands`` (reads across one and several band boundaries, checked
       by sector index), ``test=mixed`` with ``seed=7``
   * - R3
     - A one-sector read completes on its CRC about 1000 cycles before its last
       beat, so a tag used again mixes old and new data.
     - High
     - The host lane reports the end of each part to the tracker, and a read
       completes only after its last beat has been taken. Every part also waits
       for its status (specification, section 5.1).
     - Completion order checked in every bench run, ``test=tracker`` (full
       tracker, tags used again at once), ``ring.m``
   * - R4
     - Both parts of a command end in the same or adjacent cycles, one update
       reads a stale count, and the command never completes, blocking every
       later completion.
     - Medium
     - Tracker entries are flops updated in place. Same-cycle events are
       merged per entry, and with no read-modify-write memory the next cycle
       sees every update without a bypass (specification, section 5.2).
     - ``test=same_end`` (statuses of both parts within two cycles of each
       other), ``tracker.m``
   * - R5
     - A self-test started during a disk write feeds March patterns to the
       formatter, which gets a valid CRC, and the command completes with good
       status.
     - Medium
     - A start is taken only with the tracker empty and every unit idle, and
       is refused with a status bit otherwise. While the test runs the readies
       are low and no lane is granted (specification, section 7.1).
     - ``test=selftest`` (refused in traffic, passing on idle banks),
       ``test=selftest_stuck`` (stuck bit planted in bank 5 and found)
   * - R6
     - An APB reset in mid-write leaves a one-cycle request that the core
       takes as a write of 0. An access just after an APB reset sees an old
       acknowledge.
     - Medium
     - Each bridge half is reset by its own reset and, through a synchronizer
       and as a synchronous clear, by the other domain's. The core half stays
       in reset 15 clk cycles after both resets and until req is low, PREADY
       falls as soon as a core reset is seen, and the access then runs once
       (specification, section 8.3).
     - ``test=apb_reset`` (both resets swept over every phase of the
       handshake, an access in the first cycle after)
   * - R7
     - After a core reset alone, the first command is cut with the reset band
       size and lands on the wrong actuator with good status.
     - Medium
     - CTRL.core_enable (reset 0) keeps the command port closed, and
       RESET_STATUS.core_reset, set by either reset, records it (specification,
       section 8.4).
     - ``test=core_reset`` (reset in mid-traffic, a command offered in the
       first cycle after)
   * - R8
     - Clock insertion to the partitions' flops, 2.2 mm from the pin through a
       root gate and the partition's own tree, comes to 3.75 to 4.8 ns against
       3.5 ns.
     - High
     - Budget by segment (0.7, 0.9 and 1.3 ns with 0.6 ns margin), a scripted
       trunk on upper metal, the partition's clock pin facing the center and no
       top-level gate in front of the partition (specification, section 8.7).
     - Trial clock tree in run R004: the stock tree gives 6.05 to 7.64 ns, so
       the target is missed until the scripted trunk is built (open);
       ``flow/scripts/insertion.tcl`` measures flat insertion at each run
   * - R9
     - A 92 um channel has about 142 usable tracks, but the south center
       channel needs at least 159 nets and the north center one about 144.
     - Medium
     - 100 um channels, sequencer pins beside their formatters, APB, command
       and scan pins spread over the three south channels and the host pins
       over the north ones, each channel at most about 60% full (specification,
       section 10.5).
     - Global route in run R004: no overflow on any layer, busiest channel
       (c2') at 26.7% of its tracks by ``flow/scripts/channel_tracks.py``;
       ``flow/scripts/check_floorplan.py`` (pin sides, at every placement)
   * - R10
     - The unit sizes sum to 22,300 cells at the top, not 27,000, so 36,000 in
       all would need about 51 tracker entries, and a smaller core would be
       narrower than the macro row.
     - Medium
     - Sums corrected, depth expected near 48 and set after the first
       synthesis. The core width follows the macro row, the height 44%
       utilization (specification, sections 10.1 and 11.1).
     - Runs R002 and R004: 47,047 cells at depth 48 and 39,988 at depth 16,
       so the depth is 16 and the planned size is corrected to about 40,000;
       starting utilization 44.1% by ``flow/scripts/check_floorplan.py``
   * - R11
     - With the arbiter, crossbar, host registers, self-test and bridge
       ungated, 10 to 12% of flops run in idle and idle power comes to 13 to
       17% of full load against 15%.
     - Medium
     - Every unit is gated, at most 5% of flops ungated, and the flop inventory
       and idle estimate are in the specification (sections 8.6, 11.2 and
       11.3).
     - ``flow/scripts/gated_share.py``: 99.6% of flops gated at the top and
       100% in the partition (runs R002 and R003); idle and full-load power on
       the activity of ``test=workload`` (planned)
   * - S1
     - A part that ends early with an error leaves its unread sectors in the
       ring: a read hangs waiting for them, or the next write sends the failed
       part's data.
     - High
     - Fixed by padding and skipping. A failed read part is padded with
       sectors committed unwritten, which the host still reads, and the rest of
       a failed write part is skipped as the host delivers it (specification,
       section 4.4).
     - ``test=seq_error`` (read and write parts stopped at several points,
       later commands checked), ``ring.m``
   * - S2
     - An APB reset clears bridge flops of the core half asynchronously while
       they feed running core registers, which can go metastable.
     - Medium
     - Fixed by a synchronous clear of the foreign reset. The APB reset is
       synchronized into clk and clears the core half synchronously, the held
       address and data are not reset, and the APB half waits until the core
       half is back (specification, section 8.3).
     - ``test=apb_reset``, crossings check of ``signoff run``
   * - S3
     - No rule says which side owns a ring word when an actuator turns from a
       read part to a write part, so write data can overwrite unread read data.
     - High
     - Fixed by one FIFO ring per actuator, which both sides process in
       dispatch order, with positions counted modulo four region sizes so that
       a side turning from producer to consumer never reads its own words
       (specification, sections 4.1 and 4.2).
     - ``test=ring`` (read and write parts sharing one ring), ``ring.m``
   * - S4
     - A core-enable write caught by a core reset runs once the core is back
       and reopens the command port with default settings.
     - Medium
     - Fixed by refusing a core-enable write while RESET_STATUS.core_reset is
       1, which any reset sets (specification, section 8.4).
     - ``test=core_reset`` (write refused before RESET_STATUS is cleared),
       ``test=apb_reset`` (core resets swept over the handshake)
   * - S5
     - A self-test start in the cycle that accepts a command sees the units
       still idle and runs over the new command.
     - Medium
     - Fixed by hold then check. The start raises hold at once and checks the
       idle state two cycles later (specification, section 7.1).
     - ``test=selftest`` (start in traffic and on idle banks), ``test=ring``
       (start swept across the cycle a command is accepted)
   * - M1
     - Ring positions of 12 bits: a side that turns from producer to consumer
       with the ring full finds the other side exactly 2048 words away and
       reads its own words back.
     - High
     - Positions and done pointers of 13 bits, modulo 8192 (specification,
       sections 4.1 and 13.2).
     - ``ring.m``, ``test=ring`` (read and write parts in turn on one ring
       with the host behind)
   * - M2
     - One done event per part: a failed write completes before the host has
       sent its data, and a read completes on its last beat before a late
       status, which then names a retired entry.
     - High
     - Every part ends on two events, its status and the host lane's end of
       data, and the tracker adds two per cut (specification, sections 5.1
       and 5.2).
     - ``ring.m``, ``tracker.m``, ``test=seq_error`` (failed writes, read
       statuses long after the data), ``test=same_end``
   * - M3
     - A formatter that moves a later part's words before a failed read part's
       status makes the channel pad from the wrong sector, and the host reads
       the wrong data.
     - Medium
     - A rule of the sequencer port, by which an error status comes before any
       word of a later part (*Dual-Actuator Data Path Manager: Interface*,
       section 5).
     - ``ring.m`` (the rule as a condition on the formatter), the bench's
       formatters obey it in every run
   * - F1
     - Scan chain input of a partition in functional mode: the top gives
       scan_in 10 ns outside, its pins on the south edge added 1.8 ns of wire
       to u_chan0, and the partition had planned 8.4 ns inside (4.5 ns
       outside), so the path missed by 2.1 ns.
     - Medium
     - The partitions' chain pins sit on the band edge beside each partition,
       port buffers sit at their pins, and the partition's scan_in budget is
       10.5 ns outside (specification, sections 9.4 and 10.4).
     - Sign-off slack and flat timing of run R012
