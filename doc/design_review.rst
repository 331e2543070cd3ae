Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
A second set of cases came later from a reading of the plan and the requirements.
Every fix below is in the plan or the interface specification.
The last column names the bench run (``+test=NAME``) or the model that covers the case; the status of each run is in the verification notes (Orbetello-MET verification).

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Register and predicate hazards were not interlocked. A reader of r1 one cycle after its writer read it in R three cycles before the write, and a compare result written in W could land after a newer predicate update from T.
     - serious
     - Pending bits for registers and predicates, set in T; bypass to R; a trigger is not ready while it reads or writes a pending register or predicate.
     - ``hazards``
   * - Local sends took the link credit in T and injected in W. A through word could take the output register meanwhile, and W cannot stall, so the local word was lost; without collisions a tile streamed 4 words in 9 cycles.
     - serious
     - An injection queue per output, reserved in T; the credit is taken when a word enters the output register.
     - ``links`` (sustained words per cycle), message model
   * - Loads and stores fired without a tile port credit. With all requesters on one bank a request reached R with no credit and was dropped, and its load-return entry never filled.
     - serious
     - The request credit is a trigger condition taken in T; four credits and four buffer entries per tile port.
     - ``banks``, pipeline model
   * - The MAC array could not be fed at full rate from one 64-bit read per cycle, so mac_rate was at most 1.33.
     - serious
     - Samples in SRAM A and coefficients in SRAM B, read in the same cycle by their own counters.
     - ``workload`` (FIGURE mac_rate)
   * - A configuration write to the code SRAM during a context switch met the loader on the single port; the write was dropped while AXI answered OKAY.
     - serious
     - The configuration access wins the port and the loader repeats its read.
     - ``config``
   * - A configuration reset alone cleared the link enables, and boundary links were cut in mid-traffic.
     - serious
     - Link enables live in link control on ``core_clk``, cleared only by the core reset.
     - ``resets``
   * - Credit restart failed when the two ends of a link changed state in different cycles; after a lone quad reset the far sender held eight credits for four entries.
     - serious
     - A registered ``link_up`` each way; a sender holds zero credits and a receiver empties its queue while the link is down.
     - ``link_enable``, ``resets``, message model
   * - A context switch handed one context's load data to the next.
     - serious
     - A switch waits for every outstanding load and empties the load-return queue before the copy.
     - ``ordering``, pipeline model
   * - The clock divider had no working reset, so ``cfg_phase`` was unknown after reset or ``cfg_clk`` stopped.
     - serious
     - The toggle is cleared by the synchronized configuration reset, the gate is held open meanwhile, and the core reset leaves the divider alone.
     - four-state reset check, ``resets``
   * - A spare register stage on the far tile's bus would give an 8-cycle load.
     - serious
     - No spare stage; the hop to tile 3 closes in one cycle.
     - ``banks`` (load return cycle), flat timing after placement
   * - ``cfg_phase`` was budgeted as an AXI4-Lite output and could never close.
     - minor
     - ``cfg_phase`` is a ``core_clk`` output under the catch-all budget, driven from a register beside its pin.
     - quad sign-off, timing
   * - Each configuration write reached a partition for two ``core_clk`` cycles and acted twice. A write that starts the stream writer with a beat waiting overwrote beat 0 with beat 1.
     - serious
     - A ``core_clk`` bridge turns each access into a one-cycle select.
     - ``cfg_once``
   * - A MAC burst could read SRAM A or B before earlier loads were written there, and an accumulator read could come before a running burst ended.
     - serious
     - ``MACB`` and ``MACZ`` wait until no ``LDA`` or ``LDB`` is outstanding; ``MACB``, ``MACZ``, ``SETA``, ``SETB`` and ``ACCR`` wait for the MAC engine to be idle.
     - ``ordering``
   * - Disabling and enabling one end of a boundary link without a reset left its sender with stale credits, so it could hold eight credits for four entries.
     - serious
     - The quad gates each tile's ``peer_up`` with the local enable as well as the pin ``link_up``, so both ends see the link go down and up in the same cycle.
     - ``link_enable``, message model
   * - A tile could signal a neighbor before its store was in memory, and the neighbor loaded old data under contention.
     - serious
     - A store is complete once a later load from the same tile has returned; a tile's requests are served in order.
     - ``ordering``, pipeline model
   * - A reader in R while its producer was in X2 or X3 read the old register value.
     - serious
     - Bypass to R from X2, X3 and W.
     - ``hazards``

Review of the changes after the first placement
-----------------------------------------------

The plan and the specification were reviewed again after the register file gained a third read port, the configuration bridge and the boundary-link gating were added, the context switch was reworded and the partitions were raised.
The reviewer saw only the requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``ST`` with ``destination`` = 4: one reading reserves a north injection entry that W never fills, so the output stops behind it.
     - serious
     - For instructions that write no result the trigger and the pending rules take ``destination`` as 0.
     - ``cfg_once`` (tile rules)
   * - The first access after a core reset could end with SLVERR where the specification promised OKAY, because the cycle in which the bridge decides was not given.
     - serious
     - The specification gives the decision cycle and derives the first access that acts from it.
     - ``resets``
   * - A code write whose select meets the start of a core reset is lost while the response says OKAY.
     - minor
     - Stated as a rule for software; the held low half is listed as cleared by the core reset.
     - none needed
   * - The held-word rule named the wrong cycle, so the word loaded just before a link went down could be read as held or as lost.
     - serious
     - The rule is given in cycles: the word shown in the first down cycle is lost, the word granted in that cycle is held and sent first.
     - ``link_enable``
   * - "The link is up in the second cycle after reset" cannot hold for a boundary link, whose enable the core reset clears.
     - minor
     - The sentence is limited to links inside the quad.
     - ``link_enable``
   * - The cycle in which the current context and its route table change during a switch was not given, nor when the predicates are cleared.
     - serious
     - Both change when the copy starts, after every instruction in flight has written; through routing goes on under the old table during the drain.
     - ``cfg_once`` (tile rules)
   * - The plan still gave 98 um partitions and a 27 um M8 pitch that the new height is not a multiple of.
     - serious
     - The plan derives the 110.16 um height from the synthesized area and the aspect ratio, and the assumed M8 pitch is a quarter of the quad's height.
     - placement 2
   * - A load into A or B that returns during a burst could land before or after the burst reads that word.
     - serious
     - Software must not load into words that a running burst still reads; stated in the specification.
     - none (a rule for software)
   * - ``SETA`` followed at once by ``MACB``: the cycle in which the counter is written was not given.
     - serious
     - The counters are written at the end of R, so a ``MACB`` in the next cycle starts from the new value.
     - ``cfg_once`` (tile rules)
   * - The plan's pipeline gave a first accumulation in cycle 4 against the specification's 6, and the size excess was given before placement only.
     - minor
     - The plan gives the MAC engine's own stages, the minimum burst of 114 beats and the excess as placed.
     - ``workload``
   * - "Two requests for one bank are served in successive cycles" fails with three requesters.
     - minor
     - Replaced by the round-robin rule and its six-cycle bound.
     - ``banks``

Memory bus lanes and timing margins
-----------------------------------

The changed floorplan (plan, Memory bus lanes and Configuration bus) and the new margins (plan, Timing margins) were reviewed in the same way after release 1.0, by a reviewer who saw only the requirements and the changed sections.
The reviewer recomputed the track, pin, repeater and area figures and found them right except for the strap count below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The compute tile's hold target (3.2 ps) came from the spread at global route. The two builds' sign-off hold read +4.064 and -5.6 ps, 9.7 ps apart, so a build closed at +4 ps could read -0.7 ps when rebuilt.
     - serious
     - The compute tile closes at 9.7 ps of hold, and its post-route fix repairs to 11 ps.
     - route 13 (9.3 ps at sign-off, missed), route 14 (10.7 ps, met)
   * - The quad and flat timing were held to the compute tile's spreads, while their own were 13.4 ps (quad setup), 14.3 ps (flat setup) and 10.7 ps (flat hold). Route 12 met the smaller targets and its twin build missed by up to 8.1 ps.
     - serious
     - Each level closes at its own spread.
     - not yet run (the quad was not routed in route 13)
   * - The hold-buffer trim kept 8 ps of setup and 10 ps of hold, below the 13.4 and 10.7 ps spreads, so a quad trimmed to +8 ps could read -5.4 ps when rebuilt.
     - serious
     - The trim keeps 14 ps of setup and 11 ps of hold.
     - not yet run (the quad was not routed in route 13)
   * - The plan's 159 ps median for a straight M6 hop needs a BUFx12f three times weaker than its Liberty data. With that figure a BUFx4 would reach 231 ps on 80 um of M2.
     - serious
     - The 159 ps figure did not come from straight hops. Route 12's 858 hops all stepped 15 to 30 um (median 167 ps). The plan now derives the straight hop from the Liberty data (about 96 ps) and states the driver's own 21 ps in the strip derivation.
     - route 12's slews, read in route 13
   * - A configuration net whose placement estimate runs over the memory tile gets buffers that are legalized into a strip up to 62 um away, and its route (about 130 um) passes 200 ps.
     - serious
     - The quad's routed slew repair, after the hold-buffer trim, times slew on the extraction and buffers each net over the limit at the middle of its routed wire's resistance (plan, Routed slew repair); it extracts again and repeats while one is over the limit.
     - route 20: no configuration or scan enable net over the limit after the stage
   * - The strip derivation gave 115 um for 200 ps but its stated terms sum to 176 ps there.
     - minor
     - The driver's 21 ps at no load and the sink pins' 1 fF, which were left out of the text, are stated.
     - none (text)
   * - The strap pairs take 294 M6 tracks, 14 each, not 286, so 1,495 are free.
     - minor
     - Figure corrected.
     - none (text)

Rails of the strips and channels
--------------------------------

The top's new feed of the strip and channel rails, the fixed repeaters and the configuration bus notes (plan, Power, Memory bus lanes and Configuration bus) were reviewed after route 14 by a reviewer who saw only the requirements and those sections.
The drops below are the reviewer's hand figures from assumed wire and via resistances and 20 uA a repeater, not an analysis of the layout.
The reviewer found the strap coverage of every channel row, the repeater row space, the lane track counts and the repeater slew right.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A channel whose M3 strap offset leaves one VDD strap in its 7.8 um of rows feeds channel 1's request band (234 repeaters) through one stack per M6 row, about 7.8 + 32.8 / n mV with n cuts a level, against the top's 12.6 mV.
     - serious
     - Not yet made. An M3 offset that puts a strap pair 2.4 um to either side of every channel's centre line halves the current of each strap and stack (9.9 mV with four cuts).
     - not yet run (the quad's own IR check reads one node per partition, ``quad:ir``)
   * - The M7 pitch gives the M6 spans the whole 12.6 mV, and its via term takes half the current that an interior via carries.
     - serious
     - Not yet made. The pitch is to be solved with j q (v + r q / 8) from an explicit share of the drop, with the M7, M8 feed and strip and channel feeds given theirs.
     - not yet run
   * - The M6 strap pair in each 5 um north and south strip takes about 18% of its M6 tracks and, with the M3 stacks under it, about 17% of its M4 tracks, where the south strip along the memory tile holds the quad's overflow. (The reviewer took the strips to have no M6 row. They have one, since the rows continue at the tiles' pitch, so the cost stands and the feed is as stated.)
     - serious
     - Not yet made. Short stacks from the strip's M3 straps to the M7 straps, no more than about 50 um apart, in place of the strip's M6 row. The overflow that made the cost bind was removed instead by moving the tiles' scan ports, which left both strips along the memory tile at 51 to 58% of their M4 and M6 tracks.
     - route 14 (south strip M6 capacity 18,685 to 15,483 gcell tracks), route 15 (strip use)
   * - In about 71% of channel offsets an M3 strap pair crosses the repeaters' 2.9 um column, so pins under it jog on M2 and the fixed repeaters cannot move away.
     - minor
     - The offset of the first finding clears the column by 0.7 um.
     - route 14b (0 violations at the repeaters)
   * - The bridge moved alone does not balance the strips, since the tiles' scan ports stay at the bottom of the west edge.
     - minor
     - The plan names both moves. The bridge trial moved the load to the north strip (route 14).
     - trial of route 14
   * - The Power section gave the M3 straps as 0.09 um wide.
     - minor
     - Corrected to 0.162 um, which the pdn stage uses.
     - none (text)


Scan ports of the tiles
-----------------------

The move of the tiles' 64 scan ports into the upper stream input band (plan, Configuration bus) was reviewed after route 15's global route by a reviewer who saw only the requirements and the floorplan and configuration bus sections.
The reviewer worked pin spacing and access, the risers to the north strip across the stream wires, the north strip's tracks, shift slew, setup and hold, pin sides and abutment, and found no fault in the move itself.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The floorplan section gave the die as about 797 um wide, which leaves out one of the four channels. With four it is 807.1 um, 6.48 times its height.
     - minor
     - Corrected in the plan and the integration notes to the routed die's 807.1 x 124.5 um.
     - none (text)
   * - With 5 um strips the die would be 124.48 um tall, 2,593.33 M4 tracks, so stacked quads would put their west pins off the track grid.
     - minor
     - None needed in the layout. The strips are 4.992 um (104 tracks) and the die 124.464 um (2,593 tracks), which the plan now states.
     - route 15 (die area of the quad's DEF)
   * - The configuration bus section gave the -231 ps read path to the route 13 trial, which it also gives -650 ps.
     - minor
     - Corrected: -231 ps was route 13 without the wire length bound.
     - none (text)


Hop into the neighbor quad
--------------------------

The north and south budgets of the quad and the compute tile (plan, Port budgets; Integration notes, Abutment) were reviewed after route 16 by a reviewer who saw only the requirements, those sections and the constraints that set them.
The reviewer recomputed the percentages, the setup and hold sums of each pair in both directions of skew, the pairing of the ports across the edge, the 40% floor and the constraints against the documents, and found no fault in the quad's own budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The compute tile keeps a minimum output delay of zero on its north and south outputs, so a tile that closes with 8 ps of fast path leaves the strip 100 ps of hold to add within its 81 ps of setup budget at SS.
     - serious
     - The tile's north and south outputs have a minimum delay of -60 ps and ``rx_data`` -40 ps, and the strip adds the last 40 ps on valid, tag, credit and ``link_up``. The tile cannot take the quad's whole -100 ps, since 108 ps at the fast corner is about 250 ps at the slow one, its whole launch side.
     - route 17: the compute tile signs off with these minimum delays; the quad's sign-off reads +5.7 ps of hold at the fast corner in route 17 and +4.7 ps in route 19
   * - The two rows to a neighbor quad leave 1.2 ps of the period, while the plan lets port registers stand 15 ps from their level's mean, so a late launch or an early capture of 15 ps misses by about 15 ps with every level inside its budget.
     - serious
     - The tile's north and south outputs take 72% (``link_up`` 76%) and its inputs 57%, so the strips get 10% of the period on the way out and 12% on the way in, about 20 ps more than route 16's strips used, and a tile clocked 15 ps late at launch or early at capture is absorbed there.
     - route 17: the compute tile signs off, and the quad's sign-off misses by 9.1 ps at ``north_rx_valid[2]``, whose receiving strip keeps hold buffers in front of the tile's pin; route 19 gives that side 2% more of the hop and meets every north and south port (worst +5.4 ps)
   * - The notes gave the two sides' shortest paths as about 110 ps, while the budgets ask for 116 ps, so some hold buffers are needed even at 100 ps of skew.
     - minor
     - The notes now say which sides take them.
     - none (text)
