Mugwort-MXU design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from a reading of the plan and the
requirements. Findings R14 to R18 were found after release 1.1, from the case
of a receiver reset alone while the core runs on, R19 to R21 while the
power recovery of release 1.3 was planned, R22 to R25 while the area
recovery of release 1.4 was planned, R26 to R37 when the plan of
release 1.5 (the tile's outline sized again and the top laid out anew) was
read by a fresh reviewer who had only the requirements and the changed
plan, and R38 to R51 when the plan of release 1.6 (the 1.3 GHz grade in
release 1.5's outlines) was read in the same way, R49 to R51 coming from
its runs. Each finding below was shown
by a concrete case. The table gives the case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs. The run ``test=credit_cap,consumer_reset,revision`` runs its
three tests one after the other, each from power-up, and each also runs
alone with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top starts with no credits and ignores them in reset. A receiver
       that grants its depth right after ``rst_n`` rises loses them to the
       slower internal reset release, the first block fills the shadow set,
       the shadow rule withholds ``go`` and both readys fall for good. A core
       reset in mid-drain loses credits the same way.
     - serious
     - The credit counter resets to the receiver depth of eight, credits are
       only returned, and the receiver is reset with the core domain.
     - ``test=core_reset``: reset in mid-drain, then two blocks to completion;
       credit pulses during the reset are ignored.
   * - R2
     - The ring programs E5M2, ``bias_a`` = +4 and K = 256, then ``rst_n``
       pulses alone. The core returns to its defaults and every later block
       is computed with them.
     - serious
     - A core reset clears the core's valid flag. The ring node sees it low
       and transfers its committed set again, and the readys stay low until
       the core holds a valid set.
     - ``test=core_reset``: non-default set, reset in mid-traffic, a beat in
       the first cycle ready allows; the same with a transfer open.
   * - R3
     - Formats and K need two ring writes. A block boundary between their
       transfers runs blocks with new formats and old K, and which block
       takes the change depends on the clock phases.
     - serious
     - Staging registers, one commit that transfers the whole set, the set
       applied only between blocks, and the applied set's tag read back.
     - ``test=config_traffic``: FORMAT, KLEN and COMMIT in consecutive ring
       beats during K = 8 traffic, and a commit during K = 64 traffic;
       every block wholly old or wholly new; a commit during an open
       transfer.
   * - R4
     - At K = 256 block b ends, block b+1 sends one beat and A stops. Row
       group 0's last sum is one advance short of the shadow set, and all of
       block b waits for A. Layers that chain deadlock.
     - serious where layers chain
     - Accumulators indexed by row group, so idle advances are safe. The
       sequencer makes idle advances until every finished row group is
       written.
     - ``test=small_k``: A (and then B) stops after block b+1's first
       beat; all 32 rows of block b arrive within 64 cycles (41 measured).
   * - R5
     - Against an ideal clock, ``res_data`` and the readys pass only with the
       port registers clocked within about 320 to 355 ps, and inputs with a
       0 ps minimum delay miss hold at FF by about 180 ps.
     - serious as first read
     - Port delays count from the mean clock arrival at the port registers,
       which sit at their pins.
     - Constraints use the mean arrival; the top's sign-off run 017 passes
       setup at SS and hold at FF on the port paths, with the input port
       registers clocked 14 ps ahead of the other branches and within
       sign-off's window of 41.65 ps of the mean (runs 015 and 016).
   * - R6
     - With M7 the only vertical layer over the tiles, a trunk to the array
       centre and on to leaves on the tiles' south edges gives 465 to 760 ps
       of insertion.
     - moderate
     - The trunk runs straight to the centre of the tile clock pins on M6 and
       M7 at double width and spacing; 200 ps inside the tile, 400 ps in the
       top.
     - Flat clock report of run 017 (branches by band, run 014): 517.4 ps
       insertion and 65.5 ps skew at SS.
   * - R7
     - A feedthrough with BUFx4 at both pins takes about 105 ps at SS, so the
       fourth tile's T0 input arrives at about 488 ps.
     - moderate
     - 95 ps per feedthrough with BUFx8 or stronger at the pins, and T0
       arrival by 500 ps.
     - The tile's feedthrough constraints and the top's 215 ps bound from a
       launch register to the first tile's pin (run 013); the flat stall
       report of run 017 gives at most 65.1 ps a feedthrough and the latest T0
       input at 356.2 ps.
   * - R8
     - A 4:1 result select at the pins gathers each bit from four capture
       rows over 276 um, about 512 vertical nets across an 11 um strip with
       some 420 tracks.
     - moderate
     - Two 2:1 stages, beside each pair of tile rows and at mid-height, with
       the result pins at the middle of the east edge.
     - Global route of the top (run 006): no overflow, at most 427 nets
       across the east strip, 39% of its tracks.
   * - R9
     - The largest product is below 2^62 and a sum of 2048 stays below 2^73,
       and every nonzero result is at least 2^-86. Overflow and flush logic
       in L4 could never switch, so its mutants would survive.
     - moderate
     - The specification derives the range; L4 has no overflow or flush
       logic. E5M2 infinities and NaNs are still propagated.
     - ``test=long_k``: K = 2048 with every operand at its largest and bias
       +15; ``test=specials``: a lone smallest product at bias -16; the
       model's range cases in ``test=cases``.
   * - R10
     - At K = 256 ``rst_n`` pulses at beat 38. The feeders send beat 38
       again afterwards, the sequencer counts it as beat 0, and every later
       block is off by 38 beats.
     - serious
     - A core reset aborts the block in progress; feeders and receiver share
       the reset and restart at a block boundary.
     - ``test=core_reset``: the bench restarts its feeders and receiver with
       ``rst_n`` and checks every block after the reset.
   * - R11
     - ``res_credit`` captured at the east edge must reach the sequencer in
       the northwest and the launch registers within one cycle to keep the
       four-edge stall bound: about 840 um from mid-height, 970 ps of wire
       against 700 ps.
     - serious
     - ``res_credit`` enters at the north end of the east edge and its port
       register is placed along the north strip towards the sequencer,
       within its input window. The counter stays in the sequencer.
     - Placement run 005 and the flat stall report of run 017: the credit
       port register sits in the sequencer's region, +105.6 ps into it and
       +151.0 ps onwards at SS.
   * - R12
     - A commit waits behind an open transfer. Software then stages the
       next set, and when the transfer closes the waiting commit copies the
       new formats with the old K. A second commit during the wait is
       undefined.
     - serious
     - The commit copies the staged set into a pending register at once.
       While the pending register is full, further commits are refused and
       STATUS shows the refusal.
     - ``test=config_traffic``: stage, commit, restage during an open transfer;
       a second commit refused.
   * - R13
     - With a count of applied sets in STATUS, a core reset re-applies the
       old set and the count either rises (software starts too early) or is
       cleared (software waits forever). The power-up transfer disturbs the
       first commit the same way.
     - serious
     - The commit's 16 data bits are the set's tag, kept when the set is
       sent again, and APPLIED returns the tag of the applied set.
     - ``test=core_reset`` and ``test=config_traffic``: APPLIED read back after a
       core reset and after each commit.
   * - R14
     - The receiver is reset alone while the unit is idle with eight credits,
       and it announces its eight entries again. The count climbs above eight.
       With no beat leaving, the eighth credit wraps the 4-bit count to zero
       and results stop for good. With beats leaving, the unit can put more
       than eight beats into the receiver.
     - serious
     - The count never rises above eight. A credit that returns at a count of
       eight is dropped.
     - ``test=credit_cap``: credits at a count of eight with no beat leaving.
   * - R15
     - A credit at a count of eight on the edge of a beat's read. Dropping
       every credit at eight gives seven, and holding the count at eight or
       below gives eight, so the bench and the equivalence check have no
       single answer.
     - moderate
     - The credit is dropped, so the count falls to seven. At a count of eight
       the receiver has freed every beat and owes no credit, so any credit
       then is not backed by a beat. For counts 8 to 15, which never occur,
       every credit is dropped as well.
     - ``test=credit_cap``: credits at a count of eight on the edge of a
       beat's read.
   * - R16
     - The receiver pulses ``res_credit`` during the core reset (R1). A pulse
       that reached the counter as the reset ends would be a credit at a
       count of eight.
     - serious
     - The credit port register is held at 0 through the core reset, and the
       counter leaves the reset at eight. Pulses during the reset are ignored.
     - ``test=core_reset``: credit pulses during the reset, then exactly eight
       beats with credits withheld.
   * - R17
     - The receiver is reset alone in mid-traffic. It empties and announces
       eight credits while the unit still holds credits for entries that the
       reset freed.
     - serious
     - The count stays at eight or below (R14). Beats the receiver held or
       took during its reset are lost, and the chip runs those blocks again.
       When the count matches the receiver's free entries afterwards is given
       in *Mugwort-MXU specification*, section "Resets".
     - ``test=consumer_reset``: the receiver reset alone in mid-traffic.
   * - R18
     - The credit limit is a metal-only change, and every register of a
       release 1.2 part reads as in release 1.1. Software cannot tell which
       credit rule a part has.
     - moderate
     - REVISION at ring address 5 reads 0x0102, the major release in bits
       15:8 and the minor in 7:0. It is a constant with no reset, writes to it
       are ignored and forwarded unchanged, and a later release that changes
       the function sets its own value.
     - ``test=revision``: a REVISION read, a write to it, and a read in the
       first ring cycle after the ring reset.
   * - R19
     - A metal change takes a spare register, which now runs on its group's
       spare clock gate with the enable tied low. The change rewires D but
       leaves the enable on the tie-low net. The register never captures,
       and since the timing constraints hold spare gate enables open, timing
       does not show it.
     - serious
     - A change that takes a spare register moves its gate's ENA to the
       group's tie-high net as well as rewiring D. The spare check fails a
       used register whose gate is still tied off, and the spare trial wires
       one register through its gate and shows it capture.
     - Spare check and spare trial of the release run (run 025).
   * - R20
     - The power recovery moves cells to a higher threshold and a smaller
       size where setup has slack. A smaller driver speeds its fan-in's
       paths and a slower register changes its neighbours' hold, so hold at
       FF can fall, most of all at input ports that already need padding.
       An early trial read +1.7 ps at sign-off on ``rst_in`` into
       ``t0_reset``.
     - serious
     - Every move that leaves a pin under the hold floor at FF is taken
       back, and the tile pads hold again to its margin of 10 ps after the
       recovery. Both levels then repair hold on the routed layout with
       extracted wires.
       Hold at FF must stay at +5 ps or more at each level and flat.
     - Sign-off slack and flat timing of the release run (run 025); the
       trials in run 023.
   * - R21
     - A downsized driver gives slower edges and can break a slew or
       capacitance limit, and a new mix of thresholds moves current
       between rows, so the static IR drop of a level can change.
     - moderate
     - A size move is taken back whenever the count of slew and
       capacitance violations in the flow rises. Sign-off's electrical and
       IR checks run on the new layouts, with the drop limits of 1% (tile),
       2% (top) and 3% together.
     - Sign-off electrical and IR checks and the IR split of the release
       run (run 025).
   * - R22
     - The tile's scan chains are taken again by clock gate and leaf after
       the tree, and hold repair then pads far fewer shift paths. A chain
       stitched wrongly (a flop left out, two SI pins on one net, the end
       moved off its port) would break shift, and a shift path whose
       launch and capture leaves part more than its clock to output would
       miss hold at FF in shift mode, which only sign-off's shift mode and
       the flat run see.
     - serious
     - The stage walks each chain from its ``scan_in`` port to its
       ``scan_out`` buffer, stops the flow if a chain does not reach its
       buffer or loses a flop in the new order, and keeps each chain's
       flops and ends. Hold repair still pads every
       path under the margin, in both modes at FF. Hold at FF must stay at
       +5 ps or more in shift mode at each level and flat.
     - Scan shift on all 21 chains, sign-off slack in shift mode and flat
       timing of the release run (run 030); the trial in run 027.
   * - R23
     - With less padding and a smaller tile, the input ports' hold can
       change: the port budgets count from the mean clock arrival, which
       moves with the tree, and the T0 registers' padding is what holds
       ``a_in``, ``b_in`` and ``ctl_in`` against the top's early arrivals.
     - serious
     - The ports keep the same hold margin of 10 ps in the flow and the
       routed hold repair with extracted wires; no padding at a port is
       cut by hand. The top's sign-off and flat timing read the new tile.
     - Tile sign-off slack, the top's sign-off on the new tile's views and
       flat timing of the release run (run 030).
   * - R24
     - The kit's small drives (xp33 to xp67) now map logic with slack. A
       weak cell on a long or branching net can break a slew or
       capacitance limit, and the platform bars them to ease congestion,
       so routing could crowd or leave violations, and their pins could
       break the kit's rules where the router reaches them.
     - moderate
     - Design repair sizes or buffers any cell over a limit, as for every
       other cell; the tile's routing must end with no violation, and the
       delay cells HB1xp67 to HB4xp67 stay barred. Sign-off's electrical,
       routing and DRC checks judge the result; DRC ran on further windows
       with other seeds.
     - Sign-off electrical, routing and DRC checks and the router counts
       of the release run (run 030); DRC on more windows in run 028.
   * - R25
     - The top is kept from release 1.3 and timed on the new tile's
       views. The tile's clock insertion, port arrivals and feedthrough
       delays change with its new layout, so the top's hold at the tile
       boundary (+8.1 ps in release 1.3, the drain capture registers) and
       the feedthrough budget can move without any change at the top.
     - serious
     - The tile's outline, pins and LEF must stay release 1.3's byte for
       byte, and the top's sign-off, flat timing, the stall and broadcast
       report and the flat clock report all run on the new tile. The kept
       top did miss the hold floor on the new views (+3.0 ps at a drain
       capture register), so its routed hold repair runs once more with
       them, as a stage of the flow on release 1.3's routed top; a layout
       of the top from the same scripts on the new views failed slew and
       port hold and was dropped (run 028).
     - Top sign-off with ``[frozen]``, flat timing, stall report and flat
       clock report of the release run (run 030); the candidate in run 028.
   * - R26
     - At 57% to 58% the tile's cells are 5% denser than in release 1.4's
       core. Global routing can overflow, hold padding and the repair of a
       denser core add cells and shift margins, so a tile sized for release
       1.4's cells at 57.5% had 26 um2 of headroom and could leave the
       window once hold buffers or taps are added.
     - serious
     - The floorplan check holds the routed tile to 57.0% to 58.0% as
       sign-off counts it, and the placed tile to 57% to 59%. The outline
       was set from builds of the flow, not from release 1.4's cells: two
       outlines fell outside the window (58.2%, 56.9%) and the chosen core
       leaves 0.3 points below and 0.7 above. Each tile build was read at
       global routing (overflow) before detailed routing.
     - Floorplan check of the routed tile (57.32%), seen to fail on
       release 1.4's outline (54.47%); the tile's sign-off hold at FF
       (+10.2 ps), router counts and sign-off routing of the release run
       (run 034); the outline builds in run 032.
   * - R27
     - The north and south edges are shorter, so their 138 slots stand 10
       tracks apart instead of 11, and 9 slots fall on an M5 track beside a
       tile M5 strap.
     - moderate
     - Each slot still keeps 9 free tracks to the next. The router must
       end with no violation and the pins must stay on their edges, in
       order.
     - Floorplan check (pin sides, pass-throughs aligned), the tile's
       router counts and sign-off routing and DRC of the release run
       (run 034).
   * - R28
     - The scan enable's clusters were capped by pin count alone. The top's
       spare cells have top-level names, so all their enable pins formed
       one group over the whole die, with leaf nets of 170 to 417 um under
       dont_touch that no step could repair, the same slew fault that the
       plan was to fix.
     - serious
     - Clusters are split by place until each holds at most 24 pins
       within 30 um (group drivers at most 24 inputs within 150 um), and a
       spare group is a group of its own.
     - Sign-off electrical (slew at SS in both modes) of the top (runs 033
       and 034).
   * - R29
     - The port net of the scan enable drove every group driver and the
       tiles' pins directly, over 1 mm of wire, and was left to repair,
       which does not see a net that both modes hold constant.
     - serious
     - A trunk of the same buffer takes the group drivers and the tiles'
       pins, split by place the same way with a span that doubles at each
       level, up to one buffer at the port. Every net of the tree is
       dont_touch.
     - Sign-off electrical of the top (runs 033 and 034): no pin over the
       slew limit.
   * - R30
     - The port hold fix counts the minimum port delays from the FF mean,
       but a minimum delay has no corner, so the same offset applies at SS
       and could pad inputs for an SS hold that sign-off never binds; the
       offset can also go stale after routing, and the ring ports are left
       out.
     - moderate
     - The offset is recomputed and printed in the sessions after the tree
       and on the routed top, and the repair at global routing reads the
       constraints written after the tree. The ring ports are left as they
       are, with budgets 2 ns wide. Sign-off hold at FF and SS judges the
       ports.
     - Top sign-off hold at FF (+10.4 ps, a B port register) and at SS
       (+34.3 ps), ring ports included (runs 033 and 034).
   * - R31
     - At the new tile pitch the top's M6 straps (4.32 um pitch) missed the
       rows of two of the three channels between tile rows, where the
       clock's leaf buffers sit, so those rows took their supply along the
       M1 and M2 rails alone.
     - serious
     - The M6 pitch is the tile row pitch divided by 19 (4.378 um), with an
       offset that centres a pair on every channel.
     - Sign-off grid and IR of the top (0.98% VDD, 1.06% VSS in runs 033
       and 034).
   * - R32
     - A tile column could get 6 M7 crossings of a supply instead of 7,
       14% fewer connections on four tiles.
     - minor
     - Left as it is: on the routed top the east column's tiles get 6 VSS
       crossings and the others 7, and the top's IR drop is judged with
       the tiles' own grids and real bump sources.
     - Sign-off IR of both levels and the IR sum of the targets (run 034).
   * - R33
     - The H-tree's centre and branch points fall in column channels
       without rows.
     - minor
     - Left to the trunk script as in release 1.4, on a geometry 2%
       smaller. The flat clock report and sign-off's clock checks judge the
       result.
     - Flat clock report (insertion, skew) and sign-off clock checks of the
       release run (run 034).
   * - R34
     - The skew figures of the plan came from an old layout, and the one
       with early and late derates mixed (133 ps) was over 100 ps.
     - moderate
     - The limit is judged as the specification defines it (late arrivals
       at SS, flat), on the new layout; the mixed figure is for
       information.
     - Flat clock report of the release run (run 034).
   * - R35
     - Hold at the drain capture registers at FF had 4.6 to 5.6 ps in
       earlier releases, and a new FF view of the tile and a new top tree
       can each move it by 5 ps.
     - serious
     - The routed hold repair keeps 3 ps of extra hold uncertainty at the
       capture registers, and the capture registers stay LVT.
     - Top sign-off hold at FF and flat timing at FF (runs 033 and 034).
   * - R36
     - The same tile current on a 4.5% smaller tile, and 5% more current
       a bump on the smaller top, raise the IR drop at each level.
     - moderate
     - The drops are judged by sign-off with the bumps that the smaller
       die holds at the chip's 42 um pitch.
     - Sign-off IR of both levels and the IR sum (run 034).
   * - R37
     - The hand-off's constraints for a flat session held only the top's
       spare gates open, so its func-mode skew read ``inf`` (releases 1.3
       and 1.4).
     - moderate
     - One file of flat constraints holds every spare gate open, for the
       flat checks and the hand-off's flat session, and the hand-off fails
       on an infinite or over-limit flat clock figure.
     - Run 031 and the hand-off of the release run (run 034).
   * - R38
     - The tile's window of 57% to 58% leaves 38 um2 above release 1.5's
       3,187.6 um2, and a tile mapped for 769 ps routed at 3,294 um2
       (59.2%). Sizing and hold buffers for a 64 ps shorter period have no
       area budget in the plan.
     - high
     - Synthesis maps the tile for 833 ps and repair closes 769 ps by
       threshold, which costs no area. The routed tile's area is read by
       origin on every build that decides something.
     - Run 036 (ten builds, 57.4% to 59.2%), the floorplan check and
       ``make tile-area`` in the release run.
   * - R39
     - On one layout the 833 ps figure is (P(769) - L) x 769/833 + L, so
       with leakage L above a quarter of a milliwatt a unit at 250.2 mW
       at 769 ps misses 231.0 mW at 833 ps, and SLVT raises L.
     - moderate
     - Both grades are measured on the same layouts, each against its own
       ceiling, with leakage and switching apart in the power breakdown.
     - The release run (769 ps) and the 1.2 GHz run with its own output
       folder.
   * - R40
     - The supply current rises by 833/769 at the same energy a cycle, and
       the IR drop with it. A check on the 1.2 GHz power reads about 8%
       low.
     - moderate
     - Sign-off's IR check takes the workload's power at the constraints'
       period, which is 769 ps in the release run.
     - IR split of the release run, against 1%, 2% and 3%.
   * - R41
     - One repair margin a level cannot follow a correlation whose sign
       changes by class. The flow reads the tile's lane paths 10 ps slower
       than sign-off and its pass-throughs up to 10 ps faster.
     - moderate
     - The pass-throughs get their own flow margin of 10 ps and fixed port
       buffers, and the flat checks read sign-off's parasitics, so the
       lanes are not repaired to the flow's pessimism.
     - Runs 035 and 036, the release run.
   * - R42
     - The top's launch bound adds the tile model's setup at the pin, so it
       passes launches longer than the share, and the three channels
       between tiles have no budget of their own.
     - moderate
     - The shares are a split of the T0 arrival, which the stall report
       times in flat at every tile pin, with the channels in it. The
       launch share is 200 ps, since the top met 215 ps with 43.9 ps to
       spare.
     - Stall report of the release run at SS and FF.
   * - R43
     - A launch register moved by the clock plan moves the flat T0 arrival
       and the T0 hold at FF, which neither level's constraints see.
     - moderate
     - The stall report times the T0 arrival and hold in flat with the
       clock plan applied.
     - Stall report of the release run at SS and FF.
   * - R44
     - The tile's constraints default to the flow's mode, so a session
       without SIGNOFF_MODE would take the flow's shortened feedthrough
       bound.
     - low
     - The shortening is taken only where TILE_FEEDTHROUGH_MARGIN is set,
       which only the flow's configuration does, so views, hand-off and
       sign-off read the budget itself.
     - The effective constraints of the release run's tile sign-off.
   * - R45
     - The grade override was read unchecked, so a period in ns (0.769)
       gave a T0 arrival of 0 and a negative feedthrough budget.
     - low
     - The grade stops a run on a period that is not a whole number of ps
       from 500 to 2000, and every sign-off report gives the period it
       timed.
     - Seen to stop on 0.769 and 99999. The 1.2 GHz run (period 0.833 ns
       in its figures).
   * - R46
     - The scan enable's trunk still spans the die with the worst slew of
       the top (279 ps of 320 ps in release 1.5).
     - moderate
     - No net of the tree spans more than a quadrant of the die.
     - Run 037, scan shift on all 21 chains in the release run.
   * - R47
     - Fewer hold buffers at the top shrink the denominators of the spare
       share (2% ceiling) and of the SLVT share.
     - low
     - Both shares are checked on the final routed cell counts.
     - Spare check and targets of the release run.
   * - R48
     - Useful skew in the accumulation loop cannot change the loop's sum
       of slacks, costs hold on the stage tags and time on the advance to
       the stage gates, and a leading-zero count that anticipates the add
       changes what the L3 register holds, so a register-matched
       equivalence check would fail.
     - moderate
     - Neither is used. The lane stages close by threshold alone, with no
       skew and no RTL change.
     - Run 036 and the release run (lane setup by stage).
   * - R49
     - Sign-off's reference register sits 5 to 6 ps above the mean clock
       arrival that the tile's feedthrough bound adds, and the flow reads
       the pass-throughs 10 to 12 ps faster than sign-off, so repair left
       them at +3.5 ps against an 82 ps bound.
     - moderate
     - Both port buffers of each pass-through are a fixed BUFx6f, the
       flow's bound is 10 ps shorter, and the feedthrough budget is 87 ps.
     - Run 036 (builds 4 to 10).
   * - R50
     - The flat checks read the flow's extraction, one for both corners,
       which reads the tile's lane paths 11.5 ps slower than sign-off's.
       At 769 ps that would ask the lanes for 10 ps more than sign-off
       needs, which the tile's area window cannot pay.
     - moderate
     - The flat checks of ``make signoff`` read sign-off's netlists and
       parasitics of both levels.
     - Runs 035 and 038, and the flat checks of the release run.
   * - R51
     - The top's run at the 1.2 GHz grade took each tile's power from the
       tile's whole run, which is at 769 ps, since sign-off counts a
       hardened block with its own run's power: the unit read 227.31 mW at
       833 ps, the top's own 14.14 mW at 833 ps and sixteen tiles of
       13.323 mW at 769 ps, where the tile's run at 833 ps gives
       12.359 mW.
     - moderate
     - The top's run names the tile's run whose power it counts
       (``tile_report``), the 1.2 GHz run names the tile's run at 833 ps,
       and the targets fail when the tiles' share of the unit's power is
       not sixteen copies of the tile's run at the top's period.
     - Run 040 (the fault), runs 041 and 042.
