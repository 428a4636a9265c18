Design review
=============

Before design work started, the plan was read by reviewers who had no part in
writing it and were given only the requirements and the plan. Their task was to
break it. They worked concrete cases through it cycle by cycle, recomputed its
areas, pin counts and timing budgets across boundaries and corners, checked the
clock and power plans, and reported only faults they could show with a failing
case. The plan was fixed before the RTL was written. The table gives each
finding with its fix as built and the test or run that covers it.

Tests are named by bench run and subtest. "Not run yet" marks a check that needs
a layout or sign-off run that has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store of all eight bytes of doubleword D, a store of byte 3 of D in the
       next cycle and a load of D after it, all in one region. The load finds
       the byte-3 store youngest and the older store covering the other bytes,
       so it replays, and neither store can leave before the region commits.
       The region never completes. Two 4-byte stores and an 8-byte load fail
       alike.
     - serious
     - A store that matches an entry of its own region merges into it (mask
       OR, masked write). The copies are written at the end of n+3, and a load
       reading at that edge takes the written bytes from the write pipeline, so
       no merge causes a replay. Replay remains only for committed entries,
       which drain.
     - bench test=directed, subtests 'R1 store FF, store byte 3, load', 'R1 two
       4-byte stores, 8-byte load', 'R1 load between the two stores', 'R1 two
       partial stores merged in every buffer entry' and 'D1 load N cycles from
       a merging store' for N from −2 to 3. Bench test=random fails any load
       replayed more than 16 times. The pipeline model checks that the buffer
       always drains.
   * - R2
     - Region 1 leaves a record of X in way 0 of set s and commits. In region 2
       a protected load to Y in set s gets way 0 while a store reads the bank,
       so its record waits in the queue. A store to X then finds X in way 0
       below the fill count and faults falsely.
     - serious
     - A way takes part in the fold only when it lies below the fill count and
       no queued record holds it.
     - bench test=directed, subtests 'R2 stale way word while its new record
       waits', 'R2 queued record reaches way W of bank B' for every way of both
       banks and 'queued record of another set leaves the way enabled'. Bench
       test=random, subtest 'R2 stale records of the traffic's tags in every
       way word', which leaves a record in every way word before the random
       traffic. The pipeline model starts its load-protect view from stale way
       words. ``make xcheck`` simulates the placed netlist in four states
       through reset, idle cycles and traffic with stores, and no control
       output is unknown (run ``place-10``).
   * - R3
     - A region holds at most 40 stores and retire leaves four store-free
       cycles before each commit, so a window of 2,000 cycles reaches at most
       2.91 operations a cycle. Lines held open until a third line arrived also
       kept about 20 committed entries in the buffer.
     - serious
     - A line closes as soon as its mask is full or the next store is for
       another line. The rate counts only cycles in which two loads and a store
       were offered, so it measures whether the block holds a port back. A
       region tag on the ports was not taken, because the port contents are
       fixed and the gap follows from the four-cycle fault latency.
     - bench test=workload, subtest 'R3 workload of two loads and a store in
       every region cycle'. ``ops_per_cycle`` must be 3.00 and the count of
       offered cycles with a ready low must be 0.
   * - R4
     - With the ECO's byte check on, a protected load of bytes 0 to 3 of D and
       a store to bytes 4 to 7 of D in one cycle fault, because the record
       waits in the queue and the queue compare has no byte term.
     - serious
     - The byte term goes into every compare that feeds a fold flop (16 ways
       and four queue entries a bank). Every queued record keeps its mask, and
       the 100 ps slack and free-site reserve cover all of those paths.
     - ECO bench with the pair 0, 1, 2, 3 and 10 cycles apart and the enable
       on and off, and ECO sign-off of at most 300 cells added or moved, not
       run yet. The free-site reserve is held by ``make check-floorplan`` in
       CI.
   * - R5
     - A store to X in n and a protected load to X in n+1. The load's record
       is in flight when the store folds, so the store faults on a younger
       load, and re-execution repeats it.
     - serious
     - A pending record takes part only when its load was accepted no later
       than the store. The store compares the queue as it stands in its n+2,
       which holds only loads accepted up to n.
     - bench test=directed, subtests 'R5 protected load one cycle after the
       store' (no fault), 'R5 protected load in the store's cycle' and
       'protected load one cycle before the store' (fault).
   * - R6
     - With a separate crossing for the reset state, an APB write racing a
       short core reset can take effect and still report ``pslverr``, and a
       reset shorter than a ``pclk`` period can be missed.
     - serious
     - The core side of the handshake is reset only by ``presetn`` and returns
       the outcome with the acknowledge. A request served during a core reset
       gets the error bit and has no effect.
     - bench test=apb, subtests 'R6 core reset pulses across APB reads and
       writes' (resets of 1 to 40 cycles at every offset, with an access in the
       first cycle after each), 'APB access during a core reset' and 'APB reset
       in mid-access'.
   * - R7
     - A combinational path from ``rst_n`` (560 ps in) to ``ldN_ready``
       (625 ps out) leaves 25 ps for about 65 ps of cells at SS.
     - serious
     - ``rst_n`` is registered once, and the readies and ``l1_wr_valid`` come
       from that register. A transfer accepted at the edge that first samples
       ``rst_n`` low is discarded.
     - bench test=resets, subtests 'R7 core reset of N cycles in
       mid-traffic' for N of 1, 2, 3, 4, 5, 8, 13, 21 and 40, with a load, a store and a line
       write offered around both reset edges. ``make no-path`` finds no path
       from ``rst_n`` to any output on the placed database of ``place-10``
       and on the final databases of ``route-5`` and ``route-7`` (the latter
       run by ``make signoff``).
   * - R8
     - A store accepted in c−4 has its fault on the port in c, when rollback
       arrives. Clearing it needs 680 + 560 + 40 ps of the 1,250 ps before
       any cell.
     - serious
     - Rollback clears the faults of stores accepted in c−3 to c−1 only. The
       fault in the pulse's own cycle stands, retire ignores it and
       ``ALIAS_COUNT`` counts it.
     - bench test=directed, subtests 'R8 rollback N cycles after a hitting
       store' for N from 1 to 4. ``make no-path`` finds no path from
       ``ret_rollback`` to ``alias_fault`` on the placed database of
       ``place-10`` and on the final databases of ``route-5`` and
       ``route-7``.
   * - R9
     - A 14 um channel has about 864 um² of sites. The 640 set-state flops of a
       bank (233 um²), hold buffers at the SRAM inputs, the compares and the
       set-state reads fill about 85% of it before the ECO reserve and repair.
     - serious
     - The channels are 20 um wide (1,382 um² of sites), the set state belongs
       at the channel's mouth, and the store's fill count and overflow bit are
       registered in n+1.
     - ``make check-floorplan`` in CI, checks 'bank 0 channel cell density'
       and 'bank 1 channel cell density' at most 70% after global placement.
       Global route of ``route-2`` ends with no overflow on any layer, with
       the upper layers' derating lowered, and so do those of ``route-5`` and
       ``route-7`` with M2 to M4 held back by 40%, 30% and 25%.
   * - R10
     - Sign-off adds the specified macro power to the Liberty power, and the
       views already carry about 2.3 mW (128x64) and 4.4 mW (64x64), so the
       macros would count 86 mW instead of 36.5 mW.
     - serious
     - The power and IR runs read run-time copies of the two views with their
       power groups removed and their timing unchanged (``make macro-libs``,
       named under ``[[macro]]`` in the sign-off configuration).
     - ``signoff`` power and ir checks on the routed database of
       ``route-2``: both pass, with 36.6 mW of macro power and a drop of
       1.78% on VDD and 1.67% on VSS fed at the bumps. On ``route-5``:
       36.6 mW, 1.69% and 1.71%. On ``route-7`` (``make signoff``): both
       pass, 36.6 mW of 58.2 mW, 1.68% on VDD and 1.70% on VSS.
   * - R11
     - With drain, commit and tail pointers at 0, 10 and 25, commit and
       rollback in one cycle gave commit 25 and tail 10.
     - minor
     - Both in one cycle is illegal for retire. Rollback wins, and the bench
       reports the case.
     - bench test=directed, subtest 'R11 commit and rollback in one cycle'.
   * - R12
     - Sign-off measures utilization over the core, so a die sized at 52% reads
       about 55%. The search has about 1,050 ps rather than 1,100 after
       derate, and hold buffers at about 1,000 SRAM inputs and at the scan
       flops need about 6,000 cells, not 3,000.
     - minor
     - The core is sized at 52%, and the budgets and size table are
       corrected.
     - ``make check-floorplan`` in CI, check 'utilization over the core at the
       floorplan' at 52% within half a point. Cell count after the tree and its
       repair: 66,706 instances, of them 14,862 hold buffers (``route-2``), and
       60,279 instances with 5,826 hold buffers at an 8 ps hold margin
       (``route-5``), and 60,273 instances with the same 5,826 hold buffers at
       global route of ``route-7``. Utilization over the core is 58.2% routed
       (``signoff`` placement, ``route-5`` and ``route-7``).

Second reading
--------------

A second reading of the plan, with the same rules, found four ordering faults.
Each is fixed by a decision of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A load accepted in n selects an entry that a store accepted in n merges
       into, and the plan replays it. Retried alone, the load now comes after
       the store and returns the younger store's bytes.
     - serious
     - The copies are written at the end of n+3 with the overlay at the read
       edge, so a merge never replays. On a replay the core rolls back and
       reruns the region, never the load alone.
     - bench test=directed, subtests 'S1 load in n-1 and merging store in n,
       full masks', 'S1 load in n-1 and merging store in n, partial masks',
       'S1 replayed load, committed line accepted K cycles from the load,
       region rerun' for K from −4 to 2, 'D1 load N cycles from a merging
       store' and 'D1b replay from a committed entry, rollback and rerun'. The
       pipeline model checks every loaded byte and that no replay comes from an
       entry of the open region.
   * - S2
     - With independent readies, the store of a bundle is accepted while the
       bundle's load is held. The store then passes its older load, which sees
       the store's bytes while the store misses the load's record.
     - serious
     - A load is older than a store accepted in its cycle, and ``st_ready`` is
       low whenever a load ready is low.
     - bench test=directed, subtests 'S2 load and store to one doubleword held
       together by a full insert queue' and 'D2 store held with a held load
       port'. Every bench run fails ``st_ready`` high while a load ready is
       low. The
       message model checks that no store is accepted ahead of its bundle's
       load.
   * - S3
     - An entry leaves the search when the L1 accepts its line, but the L1
       shows the write to loads only some cycles later. A load in between
       misses the store both in the buffer and in the L1.
     - serious
     - Entries stay in the search through w+3, and the L1 must show a write
       accepted in w to loads it accepts in w+3 or later.
     - bench test=directed, subtests 'S3 load accepted with the line write,
       full doubleword', 'S3 load accepted with the line write, partial
       doubleword' and 'D3 L1 visibility of a line write'. Every bench run
       checks each load's bytes, merged with the L1's view, against
       memory. The message model checks that no load misses a line write that
       left the search.
   * - S4
     - Stores A, B and A+8 commit in that order with ``l1_wr_ready`` low. A+8
       joins A's line, which is still open, so it reaches the L1 before B.
     - serious
     - A store joins only the most recently opened line, and lines go to the
       L1 in the order they were opened.
     - bench test=directed, subtests 'S4 A+0, B and a flag at A+8 in three
       regions, L1 pattern P' for P from 0 to 3, 'S4 full line of a later
       region waits for an older partial line', 'S4 full line later in one
       region waits for an older partial line', 'D4 combiner order A, B, A+8
       with l1_wr_ready low', 'D4 one region to one line' and 'D4 full line
       closes'. Every bench run checks that each line write holds the oldest
       committed stores and makes no store visible before an older committed
       store to another line. The pipeline model checks that lines leave in commit
       order.
   * - M1
     - Found by the pipeline model, not by reading. The store-buffer ready
       assumed a store accepted in every cycle. After ``SB_ENTRIES`` - 1
       stores and one idle store cycle, ``st_ready`` stayed low with an entry
       free, and the region could neither fill nor commit.
     - serious
     - The ready counts the store accepted in the cycle only when there is
       one, so a region can fill every entry.
     - bench test=directed, subtest 'store buffer filled with idle cycles
       between stores'. The pipeline model checks that the store port is
       never held with a free entry.
