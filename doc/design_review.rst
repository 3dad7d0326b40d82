Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second review
of the plan followed and found six more cases. Each finding below was settled
in the specification, and the last column names the testbench run
(``+test=NAME``) or flow check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With store-and-forward per TLP, a 256-byte write (5 beats) left its last
       beat 16 to 17 cycles after its last beat in, and a 9-beat TLP 20 cycles.
       Only TLPs of 1 to 3 beats met the 14-cycle bound.
     - high
     - The egress works cut-through and starts a TLP once its header line has
       crossed. A TLP that must end early is closed with ``link_tx_abort``.
     - ``latency``, and ``reset_core`` and ``framing_errors`` for the abort
   * - 2
     - A 4 KB write starting at dword 13 spans 66 lines, beyond the stated
       17-line ring minimum. With a 64-line posted ring the egress waited for a
       line that could never be written, and the core stalled with the link up.
     - high
     - Cut-through removes the need to hold a whole TLP. SPLIT accepts 8 to 120
       posted lines.
     - ``held_4k_unaligned``
   * - 3
     - The posted-TLP counts behind the ordering stamp were never realigned.
       After containment a read waited for posted TLPs that would never come,
       and after a core reset a read passed three older posted writes.
     - high
     - The ring clear clears both counts, and every reset of one domain ends
       through it. Stamps compare modulo 2^16.
     - ``contain_release_read``, ``reset_core_order``, message model
   * - 4
     - A reset of one domain left the ring addresses apart. With an 80-line
       ring after 300 lines the read side ended 16 lines behind, so old lines
       went out as TLPs, and the egress could start a TLP before the clear.
     - high
     - The ring clear returns both sides to the ring bases with equal counts,
       and the egress leaves reset stopped until the clear is acknowledged.
     - ``reset_rings_after_wrap``
   * - 5
     - Containment from a framing error with the link up sent a UR for a read
       already on the link, whose real completion then came too. With the tag
       reused, the core could take the old data for the new request.
     - high
     - A UR goes only to requests still held, unless the link itself is lost
       (timer or link reset).
     - ``contain_framing``
   * - 6
     - The first completion of a split read retired its entry, so if the link
       then stayed down the rest of the read was never answered.
     - medium
     - Only the final completion retires an entry, and an earlier one restarts
       its timestamp. The tap FIFO carries Byte Count, Length and Status.
     - ``split_cpl_link_down``, ``split_cpl``
   * - 7
     - With one line written and read a cycle, and a line for every non-posted
       TLP, the workload can reach only 97.6% of the link's bytes, and two
       reads in one beat take two cycles.
     - medium
     - No change, because the line rule is part of the requirements. The
       throughput goal is 95% on the workload, and fills come one a cycle with
       the non-posted line writes, so two fills never meet one way's write port.
     - ``workload``, ``throughput_full``, ``throughput_degraded``,
       ``back_to_back_reads``
   * - 8
     - A fill to a set with both ways valid stalled ``core_tlp_ready``, holding
       posted writes and completions behind a read. That inverts the ordering
       rule and can deadlock behind a bridge.
     - high
     - The request still enters its ring and its fill waits in an 8-entry
       queue. The egress treats it as blocked, so posted-ring TLPs pass it.
     - ``set_conflict``
   * - 9
     - The tracker entry needed 75 bits of a 64-bit word, and an 8-bit
       sequence number aliased once 256 later requests had been sent, so an old
       request never timed out.
     - high
     - The UR Byte Count and Lower Address are computed at fill time (56 bits
       in all). Sent state is a flop per entry, set from an in-order queue of
       unsent entry numbers as the non-posted read count moves.
     - ``timeout_wrap``
   * - 10
     - With the macro spine centred, the west region's cclk logic came to 88%
       local density and the east region to 39%, and a 120 um by 180 um die to
       54.7% utilization.
     - high
     - The spine sits near x = 73 um and the die is about 122 um by 183 um, so
       both regions are near 60%.
     - Floorplan check on the first placement, with utilization and a density
       map by region
   * - 11
     - A root of test mux, ICG and OR cost 118 ps at SS in RVT, which with a
       300 ps tree gave 418 ps against the 350 ps insertion target.
     - medium
     - The lclk root is one level of gating (three ICGs into an OR3, faster Vt
       allowed), about 80 ps, and the lclk tree is budgeted at 270 ps.
     - ``make check-clocks``: in run p4 cclk 304 ps, lclk 296 ps and 295 ps,
       1.1 ps apart
   * - 12
     - About 800 timed macro inputs need 50 ps of hold each at every corner,
       which the cell budget left out (up to 4,000 buffers).
     - medium
     - The macro clock pins are connected at or before the mean register
       arrival, and the cell budget counts hold buffers.
     - Hold-buffer count after the tree: 1,089 in run f1 and 712 in run p4,
       with the macro pins 15 to 106 ps ahead of the register mean in p4

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The non-posted ring is full and ``link_np_avail`` is low. A 5-beat
       posted write starts cut-through, and its last beat also starts a read
       that has no ring slot, so ``core_tlp_ready`` falls. The write can never
       finish, no read can leave, and the port hangs with the link up.
     - high
     - The output ``core_np_avail`` grants non-posted starts per beat, so a
       shortage of non-posted space never lowers ``core_tlp_ready``.
     - ``np_shortage``
   * - 14
     - A read whose fill waits in the fill queue when containment starts was
       in no queue that the flush walks, so it got no UR, and its late fill
       shifted the unsent queue by one entry after release.
     - high
     - The flush answers requests in the fill queue from their queued fields
       and discards their fills, and the ring clear sets the completed-fill
       count equal to the non-posted write count.
     - ``contain_fill_queue``
   * - 15
     - The ring clear reset the count that separates sent requests from held
       ones, so a read being sent could get a UR and its real completion.
     - high
     - The clear has two steps. The egress stops with its sent count stable,
       the tracker pops the sent entries and answers the rest, and only then
       are the counts realigned.
     - ``framing_while_sending``
   * - 16
     - A successful completion without data never retired its request, because
       its Byte Count of 4 exceeds a payload of 0, so the request later got a
       UR as well.
     - medium
     - Every completion without data retires its request. The Byte Count test
       applies only to completions with data.
     - ``cpl_no_data``
   * - 17
     - A fill and a retire on one set in one cycle could free the wrong entry,
       because the read met the write and returned the stale key of the way
       being filled.
     - high
     - A way written by a fill at the edge that launched the read is left out
       of the compare, and only sent entries are compared.
     - ``fill_retire_same_set``, tracker pipeline model
   * - 18
     - A reset of cclk alone set the write count to zero before the clear, so
       the egress saw the count move and could send an old TLP again.
     - high
     - The write counts do not move before the egress has stopped, and
       ``stop_req`` leaves reset high, so the clear starts at once. The
       counts of both sides are cleared only while the core and link resets
       are both asserted, as at power-up, when the egress is already in
       reset. A core reset alone leaves them as they are.
     - ``reset_core_no_resend``, and the four-state power-up run for the
       cleared counts

Protocol models
---------------

The Murphi models of the messages and of the tracker pipeline found five more
cases while they were written. Each is a case of the models, and the models
pass with the rule in the last column but one.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - ``rst_link_n`` in the last step of a clear started by a framing error
       reached cclk only after the clear, and the release left the egress held
       for good while sent requests kept their entries. In the RTL the same
       held egress also hung the last step of the clear, because ``stop_ack``
       stayed high, and a link reset after a finished clear for the timer left
       it held after the release.
     - high
     - A link reset while contained, and a timer that fires after the flush
       has begun, run the clear again with the flush of sent entries, and the
       release waits for it. A clear that must run again ends its last step
       once ``align_ack`` has fallen, without waiting for ``stop_ack``.
     - ``fault_no_clear_restart`` of the messages model, and
       ``contain_link_reset_in_clear``
   * - 20
     - The link came back a few cycles after the containment timer fired. The
       egress sent a held read before it saw ``stop_req``, the flush answered
       every sent entry with a UR, and the real completion followed.
     - high
     - The tracker marks the entries that are sent when the timer fires and
       answers only those, in the flush, without counting them as timeouts.
       An entry marked sent later stays tracked.
     - ``fault_timer_answers_all`` of the messages model, and
       ``contain_timer_link_back``
   * - 21
     - ``rst_link_n`` was asserted while a completion was still in the tap FIFO,
       and the flush answered its request with a UR as well.
     - high
     - The tap FIFO keeps its headers through ``rst_link_n`` and delivers
       them. The flush of sent entries waits for the end of the link reset and
       then for a cycle with no tap entry.
     - ``fault_flush_before_tap`` of the messages model, and
       ``contain_link_reset_tap``
   * - 22
     - A completion retired an entry before the sent step reached cclk, and the
       late step then marked the entry's next user as sent while it was held.
     - high
     - Only sent entries are compared. A completion that arrives before its
       request's sent step may be ignored, so a window is stated.
     - ``fault_answer_before_sent_step`` of the messages model, and
       ``stale_completion``
   * - 23
     - A sweep launched at the edge of a retire answered the retired entry with
       a UR.
     - medium
     - The UR read is cancelled when a retire matched the entry at its launch
       edge.
     - ``fault_sweep_no_recheck`` of the tracker pipeline model, and
       ``retire_timeout_race``

After the RTL freeze
--------------------

Two cases were found after the RTL freeze, one by reading the crossings and
one by runs of the testbench from random register values. Both are fixed in
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - At the end of a ring clear, ``align_req`` falls on the cclk edge that
       starts the fill count's jump, and the link side takes ``fill_gray``
       again two lclk cycles after it sees the fall. At full rate the margin
       is only the difference of the two path delays, so a jump of several
       bits can be caught while it changes, and the link side holds a wrong
       fill count for one cycle. No harm was found, because the egress has
       cleared its non-posted slots and takes no new line before
       ``align_ack`` has fallen, but this breaks the rule that each side
       ignores moving counts until the handshake is complete.
     - low
     - ``align_req`` stays high for three cycles after ``align_ack``, until
       ``fill_gray`` holds the new count, so the fill count moves only while
       the link side holds its copy. An assertion in the RTL checks that
       every jump of the count falls in that window.
     - ``contain_fill_jump`` (a jump of four at a cclk period of 1.25 ns),
       and ``contain_fill_queue``
   * - 25
     - At power-up the rate-switch flops start at random values, so lclk may
       not run until the switch's own reset has finished, about 8 to 10 ns
       after time 0. Until then the link reset synchronizer holds a random
       value, and ``link_tx_valid`` was high at 9.3 ns while ``rst_link_n``
       was low, against the rule that no port offers a transfer in reset.
     - medium
     - ``rst_link_n`` itself holds ``link_tx_valid``, ``link_tx_sop``,
       ``link_tx_eop`` and ``link_tx_abort`` low, whatever the state of the
       link domain. The release counts still follow the synchronized reset.
     - ``reset_link_offered`` (a beat held by ``link_tx_ready`` low when the
       reset falls), and the testbench's check of ``link_tx_valid`` in every
       cycle with ``rst_link_n`` low

Hand-off trial
--------------

The committed views were loaded in a parent floorplan by the integration notes
alone, two copies of the block with parent flops on their ports
(``tests/cases/handoff_parent``, ``make handoff-parent``). The cases below were
found there. Each is fixed in the integration notes, in the way the models
are written, or in the trial itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The link-side ports had no arc in the timing models, because lclk is a
       clock generated at the mux output inside the block, and the models
       left out the 5% derates.
     - high
     - The model session times ``lclk_f`` or ``lclk_d`` through the mux in
       place of lclk, and reads derated copies of the Liberty delays and the
       SPEF resistances. Each output keeps one clock-to-output arc, the
       latest, which is a limit of the model writer.
     - ``make check-model``, ``tests/cases/model_mux``
   * - 27
     - The notes did not say that ``make handoff`` in a clone first builds
       the whole layout, that the link ports and shift-mode hold can only be
       timed on the netlist and SPEF, or that the resolved constraints apply
       to the block's netlist and not to the abstract.
     - medium
     - The Views section says so.
     - the parent session
   * - 28
     - The notes gave no placement grid, no minimum delays, no uncertainty or
       derate, no bound for ``link_up`` into cclk or for the scan ports in
       function, and no geometry for the supply pins, and gave pin spacings
       as exact.
     - medium
     - Pins, Port timing and Power give them. The block is placed in R0 on a
       grid of 1.728 um by 8.64 um.
     - the parent session's pin-track check and its fault case
   * - 29
     - The models list VDD and VSS as plain inputs, and constant outputs and
       scan ports have no arc.
     - low
     - The notes say so, and the parent netlist leaves VDD and VSS out of
       the instance and joins them by global connection.
     - the parent session
   * - 30
     - The trial's constraints derated every cell, the block's instances
       too, although the models hold the block's derates. The straight-through
       copy's link outputs read 6.6 ps short at SS, against 28.7 ps to spare
       when the block is timed flat.
     - medium
     - The trial sets the block instances' cell derate to 1.0, and the
       Timing models part of the notes gives the two commands. The same
       outputs now meet their budget with 36.4 ps (views of run f9).
     - the parent session
   * - 31
     - The trial placed the parent's own flops and left its input pins
       unbuffered, so that a pin drove a flop over up to 490 um of wire
       (``p1_link_up`` to ``link_up_reg``, 487.5 ps) and missed setup by up
       to 40.2 ps in the full mode at SS. Such paths hold no path of the
       block, but the trial listed them as misses.
     - low
     - The trial repairs the parent's own nets and paths after placement
       (``repair_design``, ``repair_timing -setup``), as a top does. On the
       views of run f10 no path of the trial misses in any mode or corner,
       and the straight-through copy's link outputs meet their budget with
       23.1 ps in the full mode at SS, since the repair buffers the parent's
       output wires too.
     - the parent session
