..
   ===========================================================================
   design_review.rst    Findings of the plan reviews and their cover
   ===========================================================================

############################
Tacora-VF design review
############################

1 Plan reviews
==============

The plan of Tacora-VF, now the Tacora-VF specification, was reviewed before any
design work by reviewers who had no part in it and who were given only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show with a failing case. Rows R1 to
R13 are their findings. A second review of the plan, working in the same way,
added rows P1 to P4. Row D1 was found by the project's own throughput
run. The plan has been corrected for every row, and the last column names the testbench run, ``signoff`` check or project script that
covers it. Runs of the ECO bench belong to the late change and are given in
the Tacora-VF specification, section 13.5.

The following table gives the findings, most serious first within each
review.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With two-entry arbiter queues and registered credits, the decision
       credit loop of a north slice is five cycles. A stream of lookups to
       slice 0 then runs at 0.4 decisions per cycle once its in-flight table
       is full, against one per cycle required.
     - serious
     - Six-entry arbiter queue for each slice, one more than the longest
       loop (specification, section 4.4).
     - ``+test=stream``, ``+test=workload``
   * - R2
     - Channel 0 holds an older request for slice 2 when it accepts
       ALLOC_FILLED of line X in cycle 0. Channel 1 accepts LOOKUP_VICTIM of
       X in cycle 1, round robin serves channel 1 first, and the lookup
       returns REINSERT where DROP is due.
     - serious
     - Arrival-order queue of channel numbers for each slice in the router,
       ties in one cycle taken in channel order (section 4.2, written at
       acceptance since P1).
     - ``+test=races``, ``+test=cases``, ordering model
   * - R3
     - After the late change, sixteen RELEASE_DIRTY to one slice make every
       in-flight entry pending. The next operation waits for an entry, the
       opcode 7 that would free one is queued behind it, and all four
       channels stop.
     - serious
     - Pending entries capped (at ``INFLIGHT_DEPTH`` minus 6 since P4), an
       overflow count beyond the cap that turns every LOOKUP_VICTIM of the
       slice into DROP, and opcode 7 clearing a matching entry (the oldest
       until N3) without a free entry (section 13).
     - ECO bench run with more dirty releases outstanding than the cap,
       then opcode 7 for each, with traffic to the same slice
   * - R4
     - A RELEASE_DIRTY that misses or fails parity writes nothing and so
       never sets pending. After a ``clk`` reset alone the table is empty
       while writebacks are still queued. In both cases a later
       LOOKUP_VICTIM of the line returns REINSERT.
     - serious
     - Pending set by every RELEASE_DIRTY at allocation. After a ``clk``
       reset every LOOKUP_VICTIM returns DROP until a ring write releases
       the hold.
     - ECO bench runs of RELEASE_DIRTY to an untracked line and to a way
       with a parity error, and of a ``clk`` reset alone with dirty
       releases outstanding
   * - R5
     - A packet starts in the first ``ring_clk`` cycle after
       ``ring_rst_n`` is released. The node, still leaving reset, loses the
       first bytes and decodes a data byte as a header, so a wrong register
       is written.
     - serious
     - Nodes decode only from a valid byte that follows a cycle without
       one, the ring input ignores bytes until the third edge after release,
       and the interface states when a packet may start (completed by P3).
     - ``+test=ring_reset``
   * - R6
     - At about 1.2 W/mm2, with one feed point per bump, the scaled drop of
       the top is about 2.0% before data activity, against a 2% share,
       while the slice needs about 0.35%.
     - serious
     - Shares changed to 0.5% in the slice and 2.5% at the top, and each
       bump modelled as feed points spread over its pad (section 10).
     - ``signoff`` ir at both levels, summed IR-drop script
   * - R7
     - After ``ring_rst_n`` alone the ring copy of a setting returns to its
       default while the ``clk`` copy keeps the old value, and the reverse
       after ``rst_n`` alone.
     - minor
     - The side that leaves reset starts one transfer of every setting
       (section 6.2).
     - ``+test=resets``
   * - R8
     - ``req*_ready`` comes from a register with synchronous reset, so at
       the edge where ``rst_n`` asserts the LLC counts a transfer that the
       port register, being reset, drops.
     - minor
     - ``req*_ready`` gated by the synchronized reset, which asserts
       asynchronously.
     - ``+test=reset_edge``, four-state reset simulation
   * - R9
     - With one decision channel stalled, two decisions of one slice can
       leave on ``dec0`` and ``dec1`` in the opposite order to their
       arrival.
     - minor
     - None in hardware. Decision order across the channels is free
       (Tacora-VF interface, section 6), and the controller matches
       decisions by LLC slice number and transaction tag.
     - ``+test=stalls``
   * - R10
     - The claim that a busy slice never blocks an idle one fails once a
       channel's virtual output queue for the busy slice is full and its
       next request waits in the port register.
     - minor
     - Claim corrected (section 4.1). The queue depth is confirmed by the
       throughput run.
     - ``+test=workload``
   * - R11
     - Pins and bands cannot stay on the tracks of vertical layers in both
       R0 and MY, and the north slices' planned offset of 188 um (176 um
       plus the channel) is not on the common grid of M4 and M6.
     - minor
     - Pins on horizontal layers only, pins and bands on a 0.192 um grid,
       slice offsets at the top on the same grid, width on the site grid
       (section 9).
     - CI floorplan check, M6 band script, ``signoff`` routing at the top
   * - R12
     - Two stacked macros of like orientation put a supply rail 48 nm from
       a ground rail on M4.
     - minor
     - One row (0.27 um) between the upper pair and between the lower
       pair, middle pair abutted ground to ground (section 9.1).
     - ``signoff`` drc and routing at the slice, CI floorplan check
   * - R13
     - The top's flip-flop estimate of 2,800 is low. The six-entry arbiter
       queues bring it to about 4,100.
     - minor
     - Estimate corrected (section 11).
     - ``signoff`` size, first synthesis counts recorded in ``runs/``
   * - P1
     - Channel 0 accepts a request for line X in cycle 0, and it waits in
       the port register because its virtual output queue is full. Channel
       1 accepts a later request for X in cycle 1 and enters its queue
       first, so its arrival-order entry is written first and the router
       serves it first.
     - serious
     - Arrival-order entry written at the edge where the request is
       accepted at the pins. Each order queue has 12 entries, four channels
       times two queue entries plus four port registers (section 4.2).
     - ``+test=races``, ``+test=cases``
   * - P2
     - After a ``clk`` reset the settings copy from the ring domain repeats
       the last COMMAND write. It arms the parity injection again, and after
       the late change it replays a hold release written before the reset,
       clearing the hold while writebacks are still queued.
     - serious
     - One-shot commands are separate events caused only by a decoded ring
       write and are not part of the settings copy. A reset of either domain
       cancels an unfinished one (section 6.2).
     - ``+test=resets``, ``+test=parity``, ECO bench run of a ``clk``
       reset after a hold release
   * - P3
     - A run of valid bytes is still arriving when ``ring_rst_n`` is
       released and continues past the third ``ring_clk`` edge. The node's
       record of the previous byte was reset to idle, so it takes the next
       byte of the cut packet as the start of a new one.
     - serious
     - The top's ring input passes nothing until the third edge after
       release has passed and ``ring_in_valid`` has since been sampled 0 at
       the pin (section 6.2).
     - ``+test=ring_reset`` (cut tail)
   * - P4
     - With pending entries capped at ``INFLIGHT_DEPTH`` minus 2, 14 of 16
       entries can be pending. At an average entry life of 3.5 cycles a
       slice then issues at most 2 / 3.5 = 0.57 operations per cycle, 2.29
       over four slices, below 2.6.
     - serious
     - Cap at ``INFLIGHT_DEPTH`` minus 6. Six free entries carry 1.71
       operations per cycle against the 0.65 a slice needs, and the
       overflow count covers every RELEASE_DIRTY beyond the cap (section
       13.2).
     - ECO workload run with pending entries held at the cap
   * - D1
     - Throughput run at the top with four channels always valid, the even
       mix at uniformly random addresses and both ``dec*_ready`` at 1. With
       8-entry slice input queues each slice finds nothing to issue in 6 to
       13% of cycles, because its share of the random traffic drifts and
       the queues in front of it run dry, and the design sustains 2.46
       operations per cycle against 2.6.
     - serious
     - Slice input queue of 64 entries, a circular buffer with gated
       entries and a registered head so that the issue stage keeps its
       timing. A queueing model with the router, the credit loop and set
       hazards gives 2.47 at 8 entries, 2.61 at 48 and 2.62 at 64
       (section 3.1).
     - ``+test=workload``

2 Late change
=============

The late change, as section 13 of the Tacora-VF specification and section 11
of the Tacora-VF interface give it, was reviewed by one reviewer who had no
part in it and read only the requirements, the specification and the
interface. The cases E1 to E6 of the
first review of the late change had been taken into both documents before
this review. The reviewer checked each of them again against the revised
documents and reported new faults, each with a failing case, as rows N1 to
N9. Rows E1 to E6 give, for each first case, what was checked or what still
failed, with the severity of the first case. The reviewer also found the
throughput at the cap sound, and specification section 13.2 now derives it
from the peak of 3 to 4 busy entries rather than from the mean entry life.
Both documents have been corrected for every row. The ECO runs in the last
column are those of specification section 13.5. The models named there are
the late change model of the Tacora-VF protocol models, section 3, whose
settings for rows E1 to E4, E6, N1, N2 and N4 each give a counterexample,
and whose run with every setting off finds none.

The following table gives the rows, the first review's cases first.

.. list-table:: Late change review
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Held. A RELEASE_DIRTY, an opcode 7 and a LOOKUP_VICTIM of one line
       set, clear and test pending state in DC, so the outcome follows
       acceptance order at every spacing, also for a lookup accepted in the
       same cycle as a release on another channel. The first case had the
       release set its bit in IS and the lookup test it in DC.
     - serious
     - None further. Set, clear and test in DC (specification, section
       13.3).
     - ECO run same-line spacing, with spacing 0 on channels 0 and 1 and on
       channels 2 and 3 in both orders, late change model
   * - E2
     - Held. The update flag is cleared at the end of WR, so an update of
       the same sector issued one cycle after a RELEASE_DIRTY waits for its
       write, and a written pending entry no longer stalls its set. The
       first case either lost that write or stalled the set for good.
     - serious
     - None further (specification, section 13.3).
     - ECO run kept entries, with an update of the set 100 cycles later
       while the release is pending, late change model
   * - E3
     - Held for releases that hit. The rule freed an entry only in a cycle
       in which it was written or already written, and a RELEASE_DIRTY
       that misses or finds a parity error never writes, so its entry was
       never freed after its opcode 7 had cleared it. Each such release
       lost an entry for good.
     - serious
     - An update entry is freed at the end of its WR cycle, or of any later
       cycle, in which its pending bit is clear or is being cleared
       (specification, section 13.3).
     - ECO run entry freeing, for hits, misses and parity errors with
       opcode 7 at 1 to 5 cycles, late change model
   * - E4
     - Failed. The count check covered only transferred opcode 7s, so one
       still inside the LLC or presented at ``req*_ready`` 0 arrived after
       the release and cleared a newer RELEASE_DIRTY of its line. No read
       order was given, and with the transfer count read first the counts
       can agree while an opcode 7 waits behind a stalled slice. An overflow
       release between the empty queue and the release lost its count to
       the release, and once the genuine opcode 7 of an earlier kept release
       of its line arrived, the victim was reinserted while the writeback
       was queued.
     - serious
     - The LLC owes no opcode 7 until it is transferred, and RESERVED_OPS is
       read before the transfer count. COMMAND bit 1 arms the slice, any
       RELEASE_DIRTY reaching IS after the arm disarms it, and COMMAND bit 2
       acts only on an armed slice. A release clears the hold, the overflow
       count and every pending bit, STATUS bit 1 shows the hold, and a
       reset of either domain disarms (interface, section 11.2,
       specification, section 13.4).
     - ECO runs reset hold and release procedure, late change model with
       the procedure and a RELEASE_DIRTY between the empty queue and the
       release
   * - E5
     - Held. A pending line, an overflow count above 0 and the hold force
       DROP with ENABLE 0, with ``tracked`` and ``parity`` 0, because the
       force follows the enable gate.
     - serious
     - None further (interface, section 11.1).
     - ECO run enable, with ENABLE toggled while a line is pending
   * - E6
     - Held on one condition. The record, line[39:31] included, must be
       written at every allocation, updates included, or a reused entry
       compares with the line of its previous operation. No run checked
       lines that differ only in the compared bits.
     - minor
     - Condition stated (specification, section 13.3) and a run added.
     - ECO run line aliasing, ECO placement and sign-off figures (cells
       added, utilization, setup in RD)
   * - N1
     - The cap count counted a RELEASE_DIRTY until its pending bit was
       cleared, but an overflow release never sets one. After 40 overflow
       releases and an opcode 7 for each, the count stays at the cap, every
       later RELEASE_DIRTY overflows, and every LOOKUP_VICTIM of the slice
       returns DROP while any dirty writeback is queued.
     - serious
     - Only kept releases are counted, and the count stays within 0 to 18
       (specification, section 13.2).
     - ECO run cap, with a new release kept and a LOOKUP_VICTIM of another
       untracked line returning REINSERT after the opcode 7s
   * - N2
     - Opcode 7 of line X is accepted on channel 3 a cycle before its own
       RELEASE_DIRTY on channel 0. It finds X not pending, and X then stays
       pending for good and holds an entry.
     - serious
     - The LLC sends an opcode 7 only after its RELEASE_DIRTY has been
       transferred (interface, section 11.1). The outcome of the other order
       is given (section 11.3), and a release recovers the line and its
       entry.
     - ECO run sender order
   * - N3
     - Opcode 7 cleared the oldest matching pending entry, which is not
       visible at the ports and needs the age of every entry.
     - minor
     - Opcode 7 clears one matching pending entry, the lowest-numbered
       (specification, section 13.3).
     - ECO run same-line spacing (two releases, one opcode 7), not in the
       late change model, whose settings have no other choice of entry
   * - N4
     - The same wording as in row E3 leaves a release that misses or finds
       a parity error unfreed.
     - minor
     - As row E3.
     - ECO runs entry freeing and missed releases
   * - N5
     - The hold and the overflow count could not be read, so software could
       not see whether a release had acted, and the release rule was given
       for the hold only.
     - minor
     - STATUS bit 1 shows the hold and bit 2 an overflow count above 0, and
       every release follows the procedure (interface, sections 9.2 and
       11.2).
     - ECO runs reset hold and cap, which read both bits
   * - N6
     - The time around a release in which a LOOKUP_VICTIM may be forced or
       not had no bound, nor had an overflow count change in DC in the
       release's own cycle.
     - minor
     - A release acts at one point in acceptance order, within 8
       ``ring_clk`` cycles after its packet (interface, section 11.2). An
       opcode 7 in DC in that cycle has no effect, and no RELEASE_DIRTY can
       be there (specification, section 13.4).
     - ECO runs release window and release procedure
   * - N7
     - Whether COMMAND bits act together, and whether a later COMMAND write
       such as a parity injection cancels a release still crossing, was not
       given.
     - minor
     - Each COMMAND bit acts on its own, and a later write never cancels an
       earlier command (interface, section 9.2).
     - ECO run commands
   * - N8
     - Specification section 3.3 still said that an update holds its entry
       until its write is done, against the kept entries, and section 13.1
       repeated the rules of interface section 11.1.
     - minor
     - Section 13.3 lists that sentence among the rules it replaces, and
       section 13.1 refers to the interface and gives only the added state.
     - none, wording only
   * - N9
     - The 216 added flip-flops were given as 79 um2, but 216 x 0.36 is
       78 um2, and about 80 further flip-flops (match bits, pending bits,
       cap and overflow counts, hold) were not counted.
     - minor
     - Figures corrected, all added state counted, about 300 um2 in all as
       an estimate (specification, section 13.5). The update flags reuse
       the entries' update bits.
     - ECO placement and sign-off figures, cell and flip-flop count of the
       ECO'd slice
