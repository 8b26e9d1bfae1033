====
Runs
====

The table has one row for each run that decided something, and names the
run record that describes it. WNS and TNS are setup slack at SS with the 5%
derates and the uncertainty, from placement parasitics unless the stage says
otherwise. Hold is given once there is a clock tree. Area is the cells
besides taps, and for the top its own cells. Every run rests on the RTL at
commit ee623f3 unless its row names another, and on a fakeram view that is
typical only, so top figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Tile on 84.24 x 168.48 um
     - detailed placement
     - -156 ps
     - -11.7 ns
     -
     -
     -
     - 7,964 um², 58.3% (fails)
     - *Tile outline from the first synthesis*
   * - Tile on 85.05 x 170.1 um
     - detailed placement
     - -153 ps
     - -18.3 ns
     -
     -
     -
     - 8,039 um², 57.8%
     - *Tile placement at 941 ps*
   * - Tile, clock tree
     - clock tree with repair
     - -127 ps
     - -7.9 ns
     - met, 1,973 buffers
     -
     -
     - +1.7%
     - *Tile placement at 941 ps*
   * - Tile, clock tree, chains grouped by clock gate
     - clock tree with repair
     - -123 ps
     - -8.1 ns
     - met, 1,411 buffers
     -
     -
     - +1.2%
     - *Tile placement at 941 ps*
   * - Tile, ``make flow-ci`` in a fresh clone at 1ce17af (8 min 41 s)
     - global placement, flow checks passed
     -
     -
     -
     -
     -
     -
     - *Tile placement at 941 ps*
   * - Top, regions for the pass-through
     - failed in global placement (GPL-0301, GPL-0305)
     -
     -
     -
     -
     -
     -
     - *Trial placement and route of the top*
   * - Top, blockages in the channels
     - failed in detailed placement (DPL-0036, DPL-0033)
     -
     -
     -
     -
     -
     -
     - *Trial placement and route of the top*
   * - Top, rows only in the spine
     - detailed placement
     - -58 ps
     - -96 ps
     -
     -
     -
     - 4,672 um², 39.3%
     - *Trial placement and route of the top*
   * - Top, trial route
     - global route
     - -1,754 ps
     - -435 ns
     -
     - 69,793
     -
     - 4,672 um², 39.3%
     - *Trial placement and route of the top*
   * - Top, tree on placed tile views
     - failed in hold repair (RSZ-0060)
     -
     -
     - -698 ps after 6,224 buffers
     -
     -
     -
     - *Trial placement and route of the top*
   * - Top, tree on clocked tile views
     - failed in hold repair (RSZ-0060)
     - -141 ps
     -
     - -72 ps after 6,694 buffers
     -
     -
     - 4,805 um², 39.6%
     - *Trial placement and route of the top*
   * - Top, tree, chains grouped, 40% buffer limit
     - clock tree with repair
     - -298 ps
     - -70.8 ns
     - met, 10,198 buffers
     -
     -
     -
     - *Trial placement and route of the top*
   * - Tile at fb6d8e0 (four added ranks, three test phases)
     - detailed placement
     - -26.3 ps
     - -0.28 ns
     -
     -
     -
     - 7,485 um², 54.2%
     - *Tile placement after the added ranks*
   * - Tile, first routed (d329b3f)
     - GDS, whole sign-off run
     - +17.7 ps (sign-off, SS)
     - 0
     - +4.0 ps (FF)
     - 0
     - 0
     - 7,763 um², 56.2%
     - *Routed tile and its sign-off*
   * - Top, 80 um spine, tiles on the tree, HB hold cells
     - global route, stopped after 10 rounds
     - -181 ps (after the tree)
     -
     - met, 2,334 buffers
     - 7,260 after round 10
     -
     -
     - *Routed top and its sign-off*
   * - Top, 90 um spine
     - global route, stopped after 10 rounds
     - -188 ps (after the tree)
     -
     - met, 2,926 buffers
     - 10,222 after round 10
     -
     - 5,322 um²
     - *Routed top and its sign-off*
   * - Tile, straps every 2.7 um, 20 ps hold margin, Vt swap (9ee4d31)
     - GDS, whole sign-off run passes (only a stale pending row failed)
     - +14.7 ps (sign-off, SS)
     - 0
     - +16.9 ps (FF)
     - 0
     - 0
     - 7,938 um², 57.5%
     - *Routed tile and its sign-off*
   * - Top, 90 um spine, pass-through flops in line with their pins
     - global route, stopped after 5 rounds
     - -137 ps (after the tree)
     -
     - met, 3,126 buffers
     - 23,360 after round 5
     -
     -
     - *Routed top and its sign-off*
   * - Top, 110.16 um spine (2cd7ea8 and the route fixes to 03c3496)
     - detailed route, still running at about 90 violations after 25 passes
     - -181 ps (global-route parasitics, no repair)
     -
     - -88 ps (same)
     - 1,699 after 12 rounds
     - about 90 (router)
     - about 5,300 um², about 39%
     - *Routed top and its sign-off*
   * - Top, 110.16 um spine, detailed route capped at 8 passes
     - GDS (dirty), final report; no whole sign-off run
     - -203 ps (extracted, flow's report)
     - -18.5 ns
     - 283 endpoints violate
     - 1,699 after 12 rounds
     - 383 (router)
     - about 5,300 um², about 39%
     - *Routed top and its sign-off*
   * - Top, 110.16 um spine, M7 free over the tiles (881e957)
     - GDS, whole sign-off run (FAIL on pending rows; slack, electrical, clocks, ir, drc open)
     - -247 ps (sign-off, output setup at SS; -151 ps register setup)
     - 14.0 ns (flow's report)
     - -69 ps at SS, -56 ps at FF (sign-off)
     - 0 after 12 rounds
     - 0 (router); 42 M4.S.2 in the deck
     - 5,428 um², about 39%
     - *Routed top and its sign-off*
   * - Top, core control at the spine centre, repair at global route (970e2fc)
     - GDS; sign-off in part (slack, clocks, electrical, ir, routing)
     - -327 ps (sign-off, setup at SS; output setup -64 ps)
     - 6.50 ns (flow's report)
     - -16 ps at SS, -18 ps at FF (sign-off)
     - 31 after 12 rounds
     - 4 (router; two shorts to VDD); deck clean on 332 windows
     - 5,770 um², 39.6%
     - *Routed top and its sign-off*
   * - Top, repair kept off the soft-bit nets, SRAMs on flop leaves (3c05aee)
     - GDS; whole sign-off, recorded
     - -263 ps (sign-off, setup at SS; output setup -78 ps)
     - 5.79 ns (sign-off, 130 endpoints)
     - -38 ps at SS, -23 ps at FF (sign-off)
     - 247 after 12 rounds
     - 30 (router; shorts of soft_in nets at the tiles' edges); 4 M6.AUX.3 in the deck
     - 5,790 um², 39.6%
     - *Routed top and its sign-off*
   * - Top, soft pins inside the tiles' edges, pass-through cells with their flops (aaa402f)
     - global route
     - -10.7 ps (global route estimate, after repair)
     -
     - -19.2 ps (global route estimate)
     - 97 after 12 rounds
     -
     -
     - *Routed top and its sign-off*
   * - The same run routed, with the routed ECO of threshold-voltage swaps (b885f59, then 343f65c)
     - GDS; whole sign-off of each final stage, the second recorded (SIGNOFF OPEN, 24 passed)
     - -55.4 ps (sign-off, setup at SS; -55.8 ps on b885f59, -104.0 ps in the flow's report before the ECO)
     - 0.67 ns (sign-off, 60 endpoints)
     - -5.8 ps at SS, -11.7 ps at FF (sign-off)
     - 97 after 12 rounds
     - 4 (router; one soft_in net in a tile's edge band); deck clean on 332 windows
     - 5,815 um², 39.3%
     - *Routed top and its sign-off*
   * - Top on the outline of the die-area goal, first placement (top_a; RTL of 18662db, flow before 894a4a5)
     - trial global route of the placement
     - -226.9 ps (trial route estimate, the slip snapshot into the south strip)
     - -5.66 ns
     -
     - 6,339 after 15 rounds (5,005 over the south tiles)
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline, strips blocked during placement (top_d; RTL of f375f0c, flow before 894a4a5)
     - judging global route of the clocked top, 8 rounds
     - -225.0 ps (global route estimate, before repair)
     -
     - -90.1 ps (same)
     - 859 (most within 10 um of the two inner SRAM pin channels)
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline, SRAM row split by a 40 um gap at the centre (top_e; RTL of f375f0c, flow before 894a4a5)
     - judging global route of the clocked top, 8 rounds
     - -595.3 ps (global route estimate, before repair; a hold cell at the strip end of a soft_in wire)
     -
     - -54.7 ps (same)
     - 278
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline with the landing buffers, the flow's global route stage (top_g; flow of e61e079)
     - global route with repair
     - -237.2 ps (global route estimate after repair; -145.9 ps on soft_out_data[330] before the hold pass)
     -
     - -180.9 ps (the slip snapshot, clocked late from the south strip)
     - 226 after 12 rounds (76 in the spine, 150 of soft_in wires jogging at the tiles' edges)
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline, 12 um SRAM pin channels and a 28 um gap (top_h; flow of e61e079)
     - judging global route of the clocked top, 8 rounds
     - -616.0 ps (global route estimate, before repair)
     -
     - -139.8 ps (same)
     - 168 (159 in the spine)
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline, the register file kept in the spine (top_i; flow of 0c000b1)
     - judging global route of the clocked top, 8 rounds
     - -101.6 ps (global route estimate, before repair)
     -
     - -66.1 ps (same)
     - 239 (216 in the spine)
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline, landing buffers lined up by origin (top_k; flow of 4184a30, tile views of 9ee4d31)
     - judging global route of the clocked top, 8 rounds
     - -73.0 ps (global route estimate, before repair)
     -
     - -76.3 ps (same)
     - 230 (222 in the spine)
     -
     -
     - *Top on the outline of the area goal*
   * - Top on the goal outline on the tile views of 8ba2c2e (obstructed edge to edge), 12 um pin channels, 28 um gap (build/cpr_top; flow of a1b9a95 before its channel closure)
     - global route stage, stopped during repair
     -
     -
     -
     - 2,748 after 12 rounds (2,575 at the north edge: soft_in wires sent down the tile channels)
     -
     -
     - *Top on the outline of the area goal*
   * - Same, pins of the landing buffers lined up, M2 to M6 closed in the tile channels (build/cpr_top; flow of e3d7162)
     - global route stage with repair
     - -33.5 ps (global route estimate after repair)
     -
     - -46.9 ps (same; pass-through north stage, clocked up to 80 ps late)
     - 139 after 12 rounds (116 in the spine)
     -
     -
     - *Top on the outline of the area goal*
   * - Routed top at the goal outline (build/cpr_top; flow of e3d7162), whole recorded sign-off
     - final, GDS, signoff run
     - -59.9 ps (sign-off, SS, soft_out port)
     - -0.31 ns (output group)
     - -26.3 ps at FF (pass-through north stage)
     - 139 at global route
     - 0 (router), deck clean on 310 of 1,548 windows
     - 5,666 um² (52.0% with the SRAMs)
     - *Top on the outline of the area goal*
   * - Top at the goal outline, far-sink clock buffers and port balancing on M5's clock estimate, columns obstructed, 250 ps slew bound (build/top_r9, first run)
     - global route stage, stopped in repair
     -
     -
     - port registers 93.5 -> 155 ps from the mean on the global route's parasitics after balancing there again
     -
     -
     -
     - *Top on the outline of the area goal*
   * - Same, balancing on the platform's clock estimate, no balancing at global route (build/top_r9, second run)
     - global route stage (detailed route stopped, the next build taken)
     - -81.9 ps (global route estimate after repair)
     -
     - -13.6 ps (same; north stage)
     - 189 after 12 rounds
     -
     -
     - *Top on the outline of the area goal*
   * - Same, M5 straps every 2.7 um in the spine, placed anew (build/top_r9c, now build/cpr_top; flow of af80564, final stage of 8772182), whole recorded sign-off
     - final, GDS, signoff run
     - -21.2 ps (sign-off, SS, soft_out port)
     -
     - -33.4 ps at SS (north stage, 289 endpoints)
     - 272 at global route
     - 0 (router)
     - 5,795 um² (52.4% with the SRAMs)
     - *Top on the outline of the area goal*
   * - Routed repair ECO with late clock buffers moved onto earlier nets (build/cpr_top, first run of the final stage with the repair)
     - final, GDS, own timing
     - -1.5 ps (Vt data round's own timing, three corners)
     -
     - -63.5 ps at SS (own single-corner timing on the final extraction); port registers -36.3 to +104.6 ps of the mean at SS
     -
     - 0 (router, 2,278 s)
     -
     - *Top on the outline of the area goal*
   * - Routed repair ECO without the clock rewiring (second run), sign-off stopped after the timing, routing and clock checks
     - final, GDS, signoff run (partial)
     - -3.4 ps (sign-off, SS, clock gate enable)
     -
     - -25.3 ps at SS (6 endpoints), -12.9 ps at FF (18)
     -
     - 0 (router, 2,225 s); 30 nets on M8
     -
     - *Top on the outline of the area goal*
   * - Routed repair ECO ending the route at M7 (build/cpr_top; flow of 1f4e366), whole recorded sign-off
     - final, GDS, signoff run
     - -2.5 ps (sign-off, SS, clock gate enable)
     -
     - -24.6 ps at SS (4 endpoints), -12.9 ps at TT (5), -12.2 ps at FF (11)
     - 272 at global route
     - 0 (router, 2,394 s for the ECO), deck clean on 310 of 1,548 windows
     - 5,839 um² (52.5% with the SRAMs)
     - *Top on the outline of the area goal*
   * - Release run, ``make signoff SIGNOFF_JOBS=12`` in a clean checkout of 9097ac0
     - both levels to GDS and hand-off views, whole sign-off of each, own checks
     - tile +13.2 ps; top -2.5 ps (sign-off, SS, clock gate enable)
     -
     - tile +8.6 ps at FF; top -24.6 ps at SS (4 endpoints), -12.9 ps at TT (5), -12.2 ps at FF (11)
     - 272 at global route (top)
     - 0 (router, both levels)
     - as the recorded builds, byte for byte
     - *Release run*
   * - Hold pass at every corner tried on the final database of 1f4e366 (copy of the build, three threads)
     - hold pass with incremental route, own extraction
     - -2.5 ps (own timing, SS, the same clock gate enable, its nets routed again)
     -
     - +7.7 ps at SS, +2.1 ps at FF, +9.7 ps at TT (own timing, one corner a run)
     -
     - 0 (router)
     - +41 cells
     - *Top on the outline of the area goal*, section Hold pass at every corner
   * - Final stage with the tile view margin and the long-wire split (flow of 216cfe1 on the routed database of 1f4e366, 12 threads, 5,254 s), whole recorded sign-off
     - final, GDS, signoff run
     - +2.2 ps (sign-off, SS)
     -
     - +5.0 ps (sign-off, worst corner)
     -
     - 0 (router)
     - 5,881 um² (52.6% with the SRAMs)
     - *Top on the outline of the area goal*, section Tile view margin and the long wires
   * - Second hold pass: tile pins on buffers of their own, wires split from 280 ps (flow of 06eef44, same database, 12 threads, 5,671 s), whole recorded sign-off
     - final, GDS, signoff run
     - -4.7 ps (sign-off, SS, 8 endpoints)
     -
     - +0.8 ps (sign-off, worst corner)
     -
     - 0 (router)
     - 5,886 um² (52.6% with the SRAMs)
     - *Top on the outline of the area goal*, section Tile view margin and the long wires
   * - Data rounds aimed above zero tried on a copy of the final database of 06eef44 (three orders of the clock gate step, four threads each)
     - Vt data rounds, one-corner STA and flat timing of the result
     - +3.4 ps (one corner a session, SS), with the step ahead of the setup passes
     -
     - +4.0 ps at SS, +5.9 ps at FF, +6.8 ps at TT
     -
     -
     - +0 cells (swaps only)
     - *Top on the outline of the area goal*, section Data rounds aimed above zero
   * - Data rounds aimed at +5 ps setup and +2 ps hold, clock gate clock steps, final stage in two stages (flow of 83055ec, same routed database, 12 threads, 5,094 s), whole recorded sign-off
     - final, GDS, signoff run
     - +3.4 ps (sign-off, SS)
     -
     - +4.0 ps (sign-off, worst corner)
     -
     - 0 (router)
     - 5,886 um² (52.6% with the SRAMs)
     - *Top on the outline of the area goal*, section Data rounds aimed above zero
   * - Clock balance probe inside the route-ECO stage (window at the 98th percentile, feeds within 60 um, no delay cells off) on the routed top of 83055ec, repair ECO routed and extracted, stopped in the hold ECO (12 threads)
     - repair ECO, incremental route
     - -101.7 ps (extracted, before the hold ECO)
     -
     - -96.0 ps at SS, -120.5 ps at FF
     -
     - 0 (router)
     -
     - *Top on the outline of the area goal*, section Clock balance on the routed top (probe)
   * - Clock balance probe in a closed loop, two passes each routed incrementally and extracted (committed probe, window 689.7 to 739.7 ps, feeds within 60 um, delay cells off), on the routed top of 83055ec before its ECOs (12 threads)
     - two incremental routes, no repair
     - -30.0 ps (extracted, without the tile view margin)
     -
     - -58.7 ps at SS
     -
     - 0 (router, each pass)
     - +308 cells placed or sized, 52 delay cells off
     - *Top on the outline of the area goal*, section Clock balance on the routed top (probe)
   * - The flow's repair ECO and hold ECO on the second pass of the closed-loop clock balance probe (12 threads)
     - repair ECO routed and extracted; hold ECO in its own session
     - -25.1 ps (extracted, with the tile view margin); -18.1 ps after the hold ECO's swaps, not routed
     -
     - -50.5 ps at SS extracted; +5.1 ps (FF) worst after the hold ECO's 100 cells, not routed
     -
     - 0 (router, repair ECO)
     - +362 cells (repair), +100 (hold)
     - *Top on the outline of the area goal*, section Clock balance on the routed top (probe)
   * - The flow's hold ECO on the same database, routed and extracted (12 threads)
     - hold ECO routed and extracted
     - -146.0 ps (extracted, without the tile view margin; north_data[52])
     -
     - -16.1 ps at SS, -0.1 ps at TT, +0.8 ps at FF
     -
     - 0 (router)
     - +100 cells
     - *Top on the outline of the area goal*, section Clock balance on the routed top (probe)
   * - Tile rebuilt from an empty build folder (flow of a0fd0f9, 12 threads), whole sign-off
     - sign-off
     - +13.2 ps (extracted)
     -
     - +8.6 ps at FF
     -
     - 0
     - 7,960 um², 57.6%
     - *Routed tile and its sign-off*, section Shift-mode timing and the scan inputs of the views
   * - Top with 50 ps of SRAM hold margin, from an empty build folder (flow of 05d0460, 12 threads)
     - repair ECO routed; hold ECO's route stopped (DRT-0206)
     - -61.6 ps on the repaired database (extracted; feeder column-3 gate enable)
     -
     - -11.6 ps at SS and -56.0 ps at FF at the SRAM write data, counting the 58 ps
     -
     - 0 (detailed route)
     -
     - *Top on the outline of the area goal*, section SRAM hold margin and shift timing
   * - Top with the SRAM hold margin, hold ECO by hand from the repaired database with the incremental route's retry (12 threads)
     - final stage
     - -278.7 ps (final report; a north-edge split net routed 494 um)
     -
     - met in the ECO session
     -
     - 18 (router, after the retry)
     - +121 cells
     - *Top on the outline of the area goal*, section The hold ECO's long-wire step at the die's edge strip
   * - The same, no split at the die's edge strip, its drivers grown
     - whole sign-off, stopped after its routing check
     - -460.2 ps at SS (sign-off; a grown port buffer's net routed 630 um)
     - -875.7 ps
     - met at every corner
     -
     - 1 (router and sign-off)
     - +111 cells
     - *Top on the outline of the area goal*, section The hold ECO's long-wire step at the die's edge strip
   * - The same, the edge strip's nets left alone (hold ECO of this tree)
     - whole sign-off, recorded
     - -70.1 ps at SS (sign-off)
     - -205.9 ps
     - met at every corner in both modes, 50 ps kept at every SRAM input
     -
     - 1 (router and sign-off)
     - +111 cells
     - *Top on the outline of the area goal*, section Whole sign-off of the third attempt
   * - Mend ECO, structure round only (resistance-aware global route, no layer limits)
     - structure round routed; session stopped after it
     - -406.9 ps at SS (extracted, before the Vt rounds; u_tile6/raw_data[62])
     -
     - -27.3 ps at FF
     -
     - 0 (router)
     - +3 cells (38,669)
     - *Top on the outline of the area goal*, section The mend ECO
   * - Mend ECO in the flow, both rounds, M2 and M3 at 15% (bd95d53, 12 threads)
     - final stage; sign-off's slack, electrical, routing and clock checks
     - -131.5 ps at SS (sign-off; feeder gate enables)
     - -287.2 ps
     - -22.5 ps at FF at one SRAM write pin
     -
     - 0 (router and sign-off)
     - -3 cells (38,663; 83 removed, 80 added)
     - *Top on the outline of the area goal*, section The mend ECO
   * - Fork ECO, first run (script before 938f15b, 12 threads)
     - final stage; sign-off's slack, electrical, routing and clock checks
     - -81.8 ps at SS (sign-off; soft-bit wire routed again)
     - -132.6 ps
     - -20.5 ps at FF (output stage)
     -
     - 0 (router and sign-off)
     - 38,702 cells
     - *Top on the outline of the area goal*, section The fork ECO
   * - Fork ECO in the flow (938f15b, 12 threads)
     - final stage
     - -26.2 ps at SS (data-round session, tile view margin counted)
     -
     - -38.4 ps (data-round session)
     -
     - 0 (router)
     -
     - *Top on the outline of the area goal*, section The fork ECO
   * - Fork ECO without clock twins, with the write-pair step, in the flow (6783c1b, 12 threads, from an empty build folder)
     - final stage; sign-off's slack, electrical, routing and clock checks
     - -56.7 ps at SS (sign-off; feeder gate enables)
     - -125.7 ps
     - +2.8 ps (met)
     -
     - 0 (router and sign-off)
     -
     - *Top on the outline of the area goal*, section The fork ECO without clock twins
   * - Top with the SRAM clock pins' setup uncertainty (7d34d5c, 12 threads, from an empty build folder)
     - detailed route, before the routed ECOs (``runs/probes/pin_slack.tcl``, SRAM inputs only)
     - -47.5 ps at SS at an SRAM write-data pin (-9.1 ps at an address pin)
     -
     - +89.5 ps at SS at the SRAM inputs, with the 58 ps
     -
     - 1 (router)
     -
     - *Top on the outline of the area goal*, section Setup uncertainty at the SRAM clock pins
   * - The same top after its routed repair ECO
     - repair ECO routed, before the hold ECO (``runs/probes/pin_slack.tcl``, SRAM inputs only)
     - +3.3 ps at SS at the SRAM write-data pins (+14.1 ps at the address pins)
     -
     - +73.5 ps at SS at the SRAM inputs, with the 58 ps
     -
     -
     -
     - *Top on the outline of the area goal*, section Setup uncertainty at the SRAM clock pins
   * - Top of the current flow and constraints (``make top-final`` at 8d18545, 8 threads, from the routed database of 7d34d5c's rebuild)
     - final stage; whole sign-off
     - setup met at every corner (sign-off)
     -
     - -59.2 ps at FF at two SRAM write pins (counting the 58 ps)
     -
     - 1 (router and sign-off)
     - 53.0% utilization
     - *Top on the outline of the area goal*, section Finished top on the SRAM pins' setup uncertainty
   * - Fork ECO with strong drivers (7bed15b, 8 threads, on the hold ECO's routed database of 8d18545)
     - fork ECO session; its route stopped (out of memory in its fourth pass, then stopped)
     - -48.4 ps at SS in the session (SRAM write pins)
     -
     - +2.6 ps at FF in the session
     -
     - 614 after the third pass (router)
     -
     - *Top on the outline of the area goal*, section Fork ECO with strong drivers
