=============
Design review
=============

The plan was reviewed against the requirements alone before any design work.
Each finding was shown with a concrete failing case, and each has been fixed
in the specification. A later review of the specification worked further
cases through the seed, search and unwrap rules, and its three findings are
settled in the specification and the model.

The last column names the test or run that covers each finding. A bench run is
written as ``test=NAME``, and a model check by its name in
``model/test_model.py``. A bench run marked passes has passed on the RTL. The
sustained workload and the reset runs have also passed at gate level on the
routed netlist (run record *Gate-level runs on the routed netlist*). An entry
marked planned has not passed yet.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - No word is accepted during reset, so ``en`` stays 0 and no register
       behind a clock gate sees the synchronous reset. After power-up the
       tags and the carried seed keep random values, and garbage words leave
       with ``sym_out_valid`` high.
     - serious
     - Every ``en`` clock gate is also enabled by the registered core reset,
       and the tile's reset register runs on the ungated clock.
     - ``test=core_reset`` (mid-traffic and with the stream stopped),
       ``test=reset_length`` and ``test=reset_release``, the last from a
       random start state (pass), gate-level runs of the reset runs from
       three random starts and from all ones on the routed top with its
       routed tiles (``make check-gate-resets``, passes, run record
       *Gate-level runs on the routed netlist*), and the four-state check
       after reset (passes, run record *Four-state check after reset*)
   * - DR-2
     - Registers that must see every edge were behind ``en``. A self-gated
       ``en`` never leaves 0, a gated feeder drops the first word after each
       idle cycle, and a gated ``sym_out_valid`` repeats a word after each
       idle cycle.
     - serious
     - The registers that see every edge are listed in the specification
       (section Pipeline) and are not behind ``en``.
     - ``test=workload`` (no word lost or repeated), ``test=settings`` (a
       write and a slip read with the stream stopped) and
       ``test=pass_through`` (passes)
   * - DR-3
     - With a toggle handshake, a pulse on ``rst_n`` alone while both toggles
       are 0 left the core on its defaults while the bus side read back the
       written value. An APB reset alone never reached the core.
     - serious
     - A level request from a not-loaded flag that a write and both resets
       set. The core copies reset to the defaults, and the feeder waits for
       the first reload after a core reset.
     - ``test=reset_settings`` and ``test=reset_slip`` (each reset started
       in every ``clk`` cycle to 85 and every ``apb_pclk`` cycle to 8 after
       the write or the read, which covers both handshakes),
       ``test=reset_release`` (writes in the first cycles after each reset),
       ``test=core_reset``, ``test=apb_reset``, ``test=reset_length`` and
       ``test=registers`` (passes), and the reset runs on the routed netlist
       (``make check-gate-resets``, passes)
   * - DR-4
     - An empty window gave a seed of 0 from the CORDIC. With seeds of +500,
       an empty window and -510, the third tile took no jump where it needed
       one, and every later tile and word was a quarter turn off. Empty windows
       occur about a thousand times a second.
     - serious
     - Ring counts travel with the partials and totals. An empty or zero
       window gives no seed, and the unwrap compares against the last valid
       seed, carried across words.
     - ``test=windows`` (middle-ring and zero windows next to a wrap, a word
       without ring symbols, all-zero input) and the model check
       ``test_unwrap_empty_window_next_to_wrap`` (passes)
   * - DR-5
     - At a constant phase near a multiple of a quarter turn the raw seeds
       alternate (3, 1022), and almost every tile boundary counted a slip. A
       read followed by a clearing write lost the slips in between.
     - serious
     - A slip is a residual above a quarter of a quarter turn (256 units).
       The counter saturates, and a read returns the count and clears it in
       one core cycle.
     - ``test=slips`` (zero phase and slow drift count nothing, forced
       ambiguous cases count, reads while slips occur), ``test=reset_slip``
       and the model checks
       ``test_unwrap_zero_phase_alternation_counts_nothing`` and
       ``test_slow_drift_counts_no_slip`` (pass). Saturation needs 2^32-1
       slips and is proved instead by k-induction on the counter (run record
       *Slip counter proof*, passes).
   * - DR-6
     - The shift-and-add rotation at ``k = 1`` and ``m = -2`` turns by -45.0°
       but the search reported -57.3°, an error of 140 LSB that the
       refinement cannot see.
     - serious
     - The table holds the applied rotation ``a(k, m)``, and ``k`` is limited
       to 5 to 7 so that the gain error stays below one LSB.
     - model checks ``test_search_angles_match_applied_rotation`` and
       ``test_search_gain_below_one_lsb``, ``test=settings`` and
       ``test=windows`` at ``k = 5``, ``test=core_reset`` at ``k = 7`` (pass)
   * - DR-7
     - With a 60 um spine the nets at the cut between tile columns 0 and 1
       outnumbered the usable tracks, because over the SRAMs only M6 runs
       east-west.
     - serious
     - The spine's height comes from a cut count (about 70 um), and delay
       line 2 is written from the feeder, which removes 256 nets from the cut.
     - global routes of the top (run records *Trial placement and route of
       the top* and *Routed top and its sign-off*). They overflow by 69,793
       at 69.66 um, 7,260 at 80 um and 10,222 at 90 um after ten rounds, and
       by about 1,700 at 110.16 um, all at the pins in the die corners. The
       spine is frozen at 110.16 um.
   * - DR-8
     - The SRAM row with 12 um pin channels set a die of 324 x 322 um and
       left the top at 45%. Widening the tiles to the row dropped them to 50%.
     - serious
     - The tile rows set the width, the pin channels narrow to 9.5 um, and
       the die is about 306 x 331 um at about 50% in the top.
     - utilization script on the routed database of each level. The tiles
       grew to 85.05 x 170.1 um (56 to 58% of the core). The wiring of the top
       sets its spine, and the top reads about 39% of its own area against
       52%, which stays open (run record *Routed top and its sign-off*).
   * - DR-9
     - A 12 um pin channel had to hold the read registers, the read
       multiplexer and about 2,640 hold buffers, which filled it to 86 to
       110%.
     - serious
     - Hold buffers are placed once per write bit before the fork, only the
       multiplexer sits in the channel, the read registers sit at its mouth,
       and the SRAM clocks hang on the register tree.
     - trial top placement (run record *Trial placement and route of the
       top*). The pin channels are 20 to 30% full. Hold needed 10,198 buffers
       after the tree, about 275 of them on SRAM write data, which stays
       within the plan.
   * - DR-10
     - The pass-through stages were placed at the north and south edges,
       whose margins of about 1.4 um hold no rows for 577 flops per stage.
     - serious
     - Both stages sit in the spine strips, about 130 um of M7 from each
       edge.
     - floorplan check script on the placed top (passes, all 576 flops of
       each stage in its strip, run record *Trial placement and route of the
       top*), and port budgets at sign-off (planned)
   * - DR-11
     - "Pair" meant both a bank and the two SRAMs of one pin channel.
     - minor
     - A facing pair is the even and the odd SRAM of one delay line and one
       half.
     - floorplan check of macro orientation and pairing on the placed top
       (passes, run record *Trial placement and route of the top*)
   * - DR-12
     - A latency figure in clock cycles grows with idle cycles and could pass
       64.
     - minor
     - Latency counts enabled cycles, and L is 45.
     - latency check of every word in every bench run (passes)
   * - DR-13
     - A window spans two words, so one setting per word did not hold for
       the seeds.
     - minor
     - Settings are sampled per lane and per word, and the model does the
       same.
     - ``test=settings`` and ``test=apb_reset``, with changes in mid-stream
       and the boundary found from the outputs (passes)
   * - DR-14
     - The tiles left reset one cycle after the top, so a word accepted in
       the first cycle could meet a tile still in reset.
     - minor
     - The feeder accepts words only once the tiles are out of reset.
     - ``test=core_reset`` and ``test=reset_length``, with words in the
       first cycles after each reset, and ``test=reset_release``, with words
       in every cycle from the release so that the first word is accepted in
       the first cycle in which the core can take it, judged bit-exactly
       (passes), also on the routed top with its routed tiles
       (``make check-gate-resets``, passes)
   * - DR-15
     - A block of about 1.5 W/mm² needs its IR margin in the top's mesh, not
       in the tile.
     - minor
     - The limit is shared as 0.5% in the tile and 2.5% in the top, with
       bumps at most 50 um apart fed over their pads.
     - sign-off IR check at both levels (planned)
   * - DR-16
     - ``en`` was placed both in the feeder and at the spine centre.
     - minor
     - ``en`` is one flop at the spine centre.
     - flat timing of the enable paths (planned)
   * - DR-17
     - With the empty-window rule the quarter-turn loop is a 10-bit
       subtraction, a rounding and a 2-bit addition (about 200 ps at SS), not
       a 2-bit sum.
     - minor
     - The loop's inputs are registered in the spine, and everything that
       depends only on the current word is formed one rank earlier.
     - flat timing of the loop at the slow corner (planned)

Review of the specification
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The search angle was added with the wrong sign. At ``k = 4`` with a
       true phase of 141 and a seed of 100, the search reports its applied
       rotation of -41, and seed + search + refinement gives 59, which doubles
       the error instead of removing it.
     - serious
     - The total is seed - search + refinement, where the search table holds
       the applied rotation.
     - model checks ``test_known_phase_is_removed`` (known offsets judged
       against the transmitted symbols) and ``test_search_sign_residual``,
       ``test=windows`` (phase 141 over seeds near 100) (pass)
   * - R2-2
     - With tile 0 empty, the unwrap loop used only tile 0's jump against the
       carried seed, so tile 1 (raw seed 10 after a carried 1000) got 10
       instead of 1034.
     - serious
     - The first valid tile is selected one rank before the loop, and the
       loop compares its raw seed with the carried seed. The jump applies to
       it and to every tile to its right.
     - model check ``test_unwrap_first_valid_tile_uses_carried_seed`` and
       ``test=windows`` (carried seed 1000 over an empty tile 0) (pass)
   * - R2-3
     - The first seed after a core reset had no predecessor, and a raw seed
       from 257 to 767 counted a slip.
     - minor
     - A carried-valid flag, cleared by the core reset. The first valid seed
       takes no jump and counts no slip, and empty tiles before it get the
       carried seed (0 after a reset).
     - model checks ``test_unwrap_first_seed_after_reset_counts_no_slip`` and
       ``test_unwrap_empty_tiles_before_first_seed_get_carried``, and
       ``test=slips`` (a first seed from 257 to 767 after a core reset)
       (pass)

Review of the outline at the die-area goal
==========================================

The outline at the die-area goal, the lane order of the tiles, the delay-line
grouping, the edge strips and the cloned clock gates were reviewed
independently against the requirements and the revised plan, on the trial
placements ``top_a`` and ``top_b`` (run record *Top on the outline of the
area goal*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GO-1
     - The trial route behind the first cut table overflowed by 6,339, 5,102
       of it horizontal over u_tile7, where the top has no horizontal track.
       The table therefore did not describe a routable outline.
     - serious
     - The strips are blocked during global placement and cleared after
       it, other cells found in them are moved to the spine, and the SRAM
       row is split at the centre.
     - global routes of ``top_d`` (859 overflow) and ``top_e`` (278) in the
       run record *Top on the outline of the area goal*. The outline does not
       route yet (open, in signoff/pending).
   * - GO-2
     - The port buffers were set fixed before they were legal (577 BUFx6f
       at about 0.34 um pin pitch in one row, the scan port buffers off the
       rows), and the detailed placement check failed.
     - serious
     - The port buffers are legalized first, with every other cell held,
       then fixed.
     - placement of ``top_g`` (``FLW-0967``, detailed placement check
       passes)
   * - GO-3
     - On the goal outline the clock tree stopped in the en check of the
       flow, with en at 601 ps against a mean of 555 ps at SS. A buffer chain
       can only add delay.
     - serious
     - Every ungated clock-tree net within 150 um is read once, and chains
       of one to three buffers are tried on the six that arrive nearest
       before the target.
     - clock trees of ``top_c`` to ``top_g`` (``FLW-0979``, en at 557 to
       567 ps against means of 574 to 586 ps at SS)
   * - GO-4
     - Cloning left six original clock gates outside the column that they
       keep. The capture gate of the combiner at x 260.7 um drove 250 flops
       of column 1.
     - serious
     - The original moves to the middle of the sinks that it keeps.
     - clock tree of ``top_g`` (``FLW-0978``). A check of the span of each
       gated branch is planned.
   * - GO-5
     - The expected enable slack on the goal outline is about -100 ps at SS.
       The far tile pins are 206 to 209 um from en, en is clocked late
       (GO-3), and the input buffer of the tile takes 215 ps.
     - serious (estimate)
     - en is clocked before the mean (GO-3). The root clock gates of the tile
       are placed by its en and clk pins, with en driven for their load.
     - flat timing of a routed top on this outline (planned). The tile side
       is in the run record *Routed tile and its sign-off*.
   * - GO-6
     - The enable of each clone joined the enable net of its original, a leaf
       of the enable buffer tree. One BUFx2 net then spanned 303 um with 16
       gates (781 ps of slew at SS by estimate).
     - minor
     - The enables are buffered again by repair_design right after the
       cloning, before the tree.
     - electrical check at sign-off of a routed top on this outline
       (planned)
   * - GO-7
     - The plan said every window neighbour stands in its own column or the
       next, but four of the eight neighbours at distance 2 stand two
       columns apart, and its figure of 542 fewer nets compared a placed
       trial with a routed run.
     - minor
     - The plan states the claim for distance 1 and gives the combiner's
       least cut for both orders (211, 334, 211 against 246, 422, 246).
     - specification, section Tile order
   * - GO-8
     - At the cut left of the centre M4 carried 489 of 598 adjusted tracks
       (82%), over the 75% rule. M6 loses 32% to the router and the straps,
       not 25%.
     - minor
     - The cut report is read per layer against the router's derated
       resources.
     - a per-layer cut report (planned)
   * - GO-9
     - With the strong strip buffer the soft_in hold slack at FF is about
       +31.6 ps at the mean clock, less than the 47 ps that a port register
       may stand from the mean.
     - minor
     - Each soft_in wire ends on a buffer beside its flop, and the repair
       keeps off the wire, so hold delay goes on the net into the flop.
     - hold at FF at sign-off of a routed top on this outline (planned)
   * - GO-10
     - The plan still gave 130 um of M7 for the pass-through, the core reset
       register on a tile pin's net, a 60 um search and a 306 um die.
     - minor
     - The text of the plan follows the scripts.
     - specification
