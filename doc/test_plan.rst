=========
Test plan
=========

The self-checking testbench ``tests/tb/cpr_top_tb.sv`` drives ``cpr_top``
through its ports only and judges every symbol word, every soft-bit word and
every APB access against the specification and the interface description. The
vectors come from the bit-exact model. ``model/gen_vectors.py`` builds the
stimulus, runs ``model/cpr_model.py`` and writes one file per run to
``tests/cases/``. The testbench reads that file with ``$readmemh`` and knows
nothing of the datapath rules itself.

Running the testbench
=====================

Sign-off builds the testbench with Verilator and runs it once for each run in
the bench entry of ``designs/cpr_top.json``. You run it from the project root:

.. code-block:: sh

   signoff run signoff/cpr_top.toml --only design,bench --out build/bench/so

A run is selected with ``+test=NAME`` and takes the clock period from
``+period_ns``, which sign-off appends (0.941 ns). ``apb_pclk`` runs at 10 ns
with a phase of 3.37 ns, which keeps the two clocks from sharing an edge. Each
run reports its progress as it goes, ends with ``BENCH PASS`` or ``BENCH FAIL``,
and stops with ``BENCH FAIL`` when its watchdog (a cycle budget for each run)
expires. All twelve runs together take about 2 s of simulation on the RTL,
and the bench check of sign-off took 48 to 69 s with the Verilator build
(run record *Reset tests*).

Three plusargs serve the failure runs of ``make check-reset-bench-bad``.
``+vectors=FILE`` reads another vector file, and ``+core_reset_cycles=N`` and
``+apb_reset_cycles=N`` replace the minimum reset lengths in each reset that
the run applies.

After a change to the model or to the stimulus, you regenerate the vectors and
commit them with the generator:

.. code-block:: sh

   python3 model/gen_vectors.py            # every run
   python3 model/gen_vectors.py settings   # one run

The generator constructs the words of each special case and checks in the
model that the case is really there (for example that a window is empty, that
a seed is 1000, or that the search chooses every test phase), and it
stops with the failed condition if a case is missed. A full run of the
generator takes about three minutes, most of it for the search corners.

Checks in all runs
==================

The figures that the testbench takes from the specification and the
interface description stand once, as localparams at the top of the
testbench. None of them is measured on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Latency, and words held when a stream stops
     - 45 enabled cycles, 43 words
     - Ranks and latency
   * - Minimum length of ``rst_n`` and of ``apb_presetn``
     - 37 ``clk``, 4 ``apb_pclk`` cycles
     - Reset lengths
   * - Edge at which the core reset register rises, and falls
     - third edge that samples ``rst_n`` low, and high
     - Reset lengths
   * - Core ready after the release of ``rst_n``, and its lag in STATUS
     - 26 to 40 ``clk`` cycles, 2 ``apb_pclk`` edges
     - Reset lengths, Resets
   * - Soft-bit words dropped after the release
     - the first three cycles
     - Requests that meet
   * - ``apb_pready`` held by an APB reset
     - from the second edge after the fall to the second edge after the rise
     - Resets
   * - Wait states of a SLIP_COUNT read, and of any other access
     - 4 to 5, and 0
     - SLIP_COUNT, APB port
   * - Load edge after a write with the handshake idle
     - 12 to 13 ``clk`` cycles
     - Settings boundary window
   * - Load edge after the release of ``apb_presetn``
     - 20 to 30 ns plus 2 to 3 ``clk`` periods
     - Settings boundary window
   * - First words with the new thresholds and the new step
     - ``w - 1`` and ``w - 24``
     - Settings boundary window
   * - ``NUM_TEST_PHASES`` in CONFIG
     - 3
     - Registers

The only other figures are the wait limits of the testbench (16 ``apb_pclk``
cycles for an access and for STATUS bit 0), which end a hung run.

Each run applies both resets at their minimum length from the start state of
the simulator, waits for STATUS to read 0x3 and then runs its sequence
(``reset_release`` offers words from the release instead of waiting). The
start state is all zeros, because sign-off runs the testbench without a
``+verilator+rand+reset`` option, except in ``reset_release``, whose
plusargs entry adds ``+verilator+rand+reset+2`` for a random start. The
testbench cannot set the state of the design. The following checks are
always on:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Output data
     - Each word with ``sym_out_valid`` high is the next accepted word, and
       its 512 bits equal the output of the model for that word. A failure
       prints the word and the first differing lanes, expected and seen.
   * - Latency
     - For every word, ``t_out - t_in`` minus the idle input cycles ``t`` with
       ``t_in < t < t_out - 1`` is 45.
   * - No extra output
     - ``sym_out_valid`` is not high without an accepted word inside. Words
       offered while the core is not ready, and words inside at a core reset,
       must not appear.
   * - Held words
     - When a stream stops, 43 words stay inside (words ``N-43`` to
       ``N-1``), and they leave only when later words push them out.
   * - Core reset entry
     - Each word offered at the first two edges that sample ``rst_n`` low
       pushes one held word out, checked bit-exactly, and no word leaves
       after the second edge after the core reset register rises.
   * - Core ready
     - After a core reset alone, STATUS bit 1 reads 0 in every read that ends
       before 26 cycles and two ``apb_pclk`` edges after the release, and 1
       from 40 cycles and three edges. Words offered in the first 26 cycles
       after the release must be dropped.
   * - Output hold
     - After the first output of a stream, ``sym_out_data`` does not change
       while ``sym_out_valid`` is low.
   * - Pass-through
     - A soft-bit word leaves two cycles later, unchanged, with
       ``soft_out_valid`` high, and ``soft_out_valid`` is low otherwise.
       ``soft_out_data`` holds between valid cycles. Each word around a
       core reset is judged exactly. A word sampled at the first two edges
       that sample ``rst_n`` low passes, and a word sampled from the third
       edge, while the core reset register is high, or in the first three
       cycles after the release does not leave. With words in every cycle, both
       stages hold a word as the reset takes effect.
   * - APB
     - ``apb_pready`` is low at every edge at which the APB reset holds the
       bus side. Accesses that no reset comes near complete without wait
       states, except SLIP_COUNT reads, which take 4 or 5. Each access checks
       ``apb_pslverr``.

A settings change in a running stream takes effect at one word boundary
inside a window. The generator writes the expected output for each candidate
boundary, and the testbench drops each candidate that an output word
contradicts. Both sides of the boundary are therefore checked bit-exactly, and
the boundary is found from the outputs. Where two neighbouring candidates give
identical outputs (at most three, which the generator enforces), the
testbench reports the range. The testbench records the ``clk`` edge at which
each word is accepted and turns the specification's load edge window (after
the edge that completes the write, or after the release of the APB reset)
into the words ``w - 1`` (thresholds) and ``w - 24`` (step), which keeps the
window valid with idle cycles too. The boundary found must overlap it.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 15 60 15 10

   * - Run
     - What it covers
     - Findings
     - Time
   * - ``workload``
     - 3,440 words of 16QAM with noise, phase walk and a drift across a
       quarter turn, an idle input cycle about one in 140 (26 in all, and at
       least 20 required), pass-through traffic and a SLIP_COUNT read every
       150 cycles. Every word is checked bit-exactly with its latency. Prints
       ``FIGURE symbols_per_enabled_cycle`` (32 output symbols per enabled
       cycle over the output window), ``FIGURE latency_cycles`` and
       ``FIGURE cycles`` (3,609), and gives the activity for power.
     - DR-2, DR-12
     - 0.2 s
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic after slips were counted. Junk words
       during the reset and in its first cycles are dropped, SLIP_COUNT ends
       with ``apb_pslverr`` and STATUS reads 0 during the reset, STEP is
       written during the reset, a read in the first ``apb_pclk`` cycle
       after it works, and a SLIP_COUNT read in that cycle either ends with
       ``apb_pslverr`` at once or returns 0 after 4 or 5 wait states. The
       count restarts from 0. Then 120 words at ``k = 7`` (every test phase
       chosen), and a core reset with the stream stopped, whose 43 held words
       do not leave, followed by a burst that shows that step 7 was
       reloaded.
     - DR-1, DR-3, DR-6, DR-14
     - 0.1 s
   * - ``apb_reset``
     - ``apb_presetn`` alone twice in a running stream. The first, with the
       settings at their defaults, holds an access across the reset and
       leaves the stream bit-exact. A write of step 5 is found at its
       boundary, then the second reset returns step 6, which is found at its
       boundary too. A read whose setup phase starts at the release is held
       for one wait state.
     - DR-3, DR-13
     - 0.1 s
   * - ``reset_length``
     - Both resets at their minimum length, alone and together. The run
       applies them from the start state, then ``rst_n`` alone in
       mid-traffic (written step 7 kept and reloaded), ``apb_presetn`` alone
       with written settings (defaults reloaded), both together in
       mid-traffic, and both with the bus side first and the stream
       stopped. A burst after each is checked
       bit-exactly.
     - DR-1, DR-3, DR-14
     - 0.1 s
   * - ``reset_settings``
     - A STEP write, then ``rst_n``, ``apb_presetn`` or both at their minimum
       length, started at each ``clk`` cycle from 0 to 85 after the write
       (``rst_n``, both) or at each ``apb_pclk`` cycle from 0 to 8
       (``apb_presetn``), 181 trials, which cover each cycle of the
       transfer. After each, STEP reads the expected value, STATUS reads 0x3
       and a burst shows that the core holds the same step.
     - DR-3
     - 0.6 s
   * - ``reset_slip``
     - A SLIP_COUNT read of 4 counted slips, with the same reset offsets
       across its snapshot handshake. A read that ends without
       ``apb_pslverr`` and that no APB reset held must return 4, and one
       that ends with it is accepted only after a core reset. The run counts
       the reads that captured the snapshot after the core reset register
       rose (22 of 86 with ``rst_n``, 12 of 86 with both resets), and fails
       if either kind has none. After both resets a read held by the APB
       reset must return 0. After an APB reset alone the held read and the
       next read together give the count or 0, because a snapshot taken
       before the APB reset is lost with the bus side. After a core reset
       the next read gives 0.
     - DR-3, DR-5
     - 0.6 s
   * - ``reset_release``
     - From a random start state. Words in every cycle from the release of
       ``rst_n``, after both resets at their minimum from the start state,
       after ``rst_n`` alone at its minimum in mid-traffic and after both
       together in mid-traffic. The first word accepted is found from the
       first output (every word offered more than 45 cycles before it was
       dropped), judged bit-exactly against the model run that starts at
       it, and its load edge must lie 26 to 40 cycles after the first edge
       that samples the release of ``rst_n``, or, after an APB reset, 20 to
       30 ns plus two to three ``clk`` periods after its release. The core
       reset alone is repeated at eleven phases against ``apb_pclk``, which
       moves the load edge from 26 to 36 cycles. STATUS reads 0 in the first
       ``apb_pclk`` cycle after each core reset. Then
       ``apb_presetn`` alone at its minimum in a gap-free stream with STEP
       read in the first cycle after it, STEP 5 written in each of the first
       four ``apb_pclk`` cycles after an APB reset with the stream stopped at
       step 7 (the resumed stream must take step 5 from word 22, not the
       reloaded default), and STEP written in each of the first four cycles
       after a core reset, shown by a burst. Soft-bit words in every cycle.
     - DR-1, DR-3, DR-14
     - 0.2 s
   * - ``settings``
     - RING_OUTER and then STEP written in a gap-free stream, each boundary
       found and both sides checked bit-exactly, then every test phase at
       ``k = 5``. A write and a SLIP_COUNT read with the stream stopped both
       complete. Then the search corners (below) at ``k = 5``, 6 and 7, 600
       words each from a core reset, with an idle cycle about one in 35.
     - DR-2, DR-6, DR-13
     - 0.1 s
   * - ``slips``
     - A zero-phase stream whose raw seeds straddle the quarter turn and a
       slow drift across a quarter turn count nothing. Then 120 words whose
       phase moves by an eighth of a quarter turn each word count the 117
       slips of the model, summed over reads taken while they occur (a
       write to SLIP_COUNT in between is refused and loses nothing). After a
       core reset, a first seed between 257 and 767 counts no slip.
     - DR-5, R2-3
     - 0.1 s
   * - ``windows``
     - Empty windows (middle-ring symbols only) and a zero window (ring
       symbols whose fourth powers cancel) between seeds of 501 and 517,
       either side of the wrap, a word without ring symbols, all-zero words
       and saturating outputs. Then tile 0 empty with a carried seed of 1000
       and tile 1 at raw seed 10, which must unwrap to 1034. Then a true
       phase of 141 in tiles whose seed is near 100 at ``k = 5``, judged
       against the transmitted symbols modulo a quarter turn as well as
       bit-exactly.
     - DR-4, R2-1, R2-2
     - 0.1 s
   * - ``registers``
     - Defaults after power-up, write and read-back with unused bits,
       illegal steps 0 to 4 (also with upper bits set), writes to the
       read-only registers, reads and writes of every unmapped word address
       from 0x18 to 0xFC, defaults after each reset, a read whose setup
       phase follows the first edge after the APB reset's release (no wait
       states), and settings written back to back that reach the core.
     - DR-3, DR-6
     - 0.1 s
   * - ``pass_through``
     - Soft-bit words in every cycle with the symbol stream idle for
       hundreds of cycles, a core reset with soft-bit words in every cycle
       (a word in each stage as the reset takes effect, judged exactly), and
       an APB reset that does not touch them.
     - DR-2, DR-14
     - 0.1 s

Search corners
==============

The search chooses among close distances, so a fault in its slicing,
rounding, saturation or comparison shows only in the few tiles whose choice
hangs on it. The three corner streams of the ``settings`` run build such tiles
on purpose. Half the tiles of each word carry random 16QAM with noise, a
phase walk and a gain that wanders from 0.6 to 1.4, so that outer points
cross the decision threshold at 64 and saturate. The other half are built
from middle-ring symbols only, which no window counts, so the seeds of the
first model run stay exact, and the generator requires that they do.

Each built tile puts one lane, at one test phase, on a corner of a decision
threshold (0 or ±64), either on it, within 8 LSB above or below, in the
1/8 LSB just below it where the quarter-LSB error saturates (drawn twice as
often), or on a rounding tie of that error. The other lanes are then chosen
near the thresholds and nudged until the distance of that test phase is
a given gap from its best rival. The gaps run from -8 to 8 in every
tile, exact ties included, and out to ±300 for the slicing corners. The
generator requires that its distances choose the test phase of the model in
each tile, that each tile has every gap from -4 to 4 at least twice and
chooses every test phase, and that most kinds of corner were built (some
cannot bring their phase close to a rival with middle-ring lanes, mostly the
slivers at ``k = 7``).

.. list-table::
   :header-rows: 1

   * - Step
     - Tiles built
     - Kinds of corner
     - Exact ties
     - Slivers
   * - 5
     - 2,157 of 2,160
     - 71 of 78
     - 88
     - 777
   * - 6
     - 2,052 of 2,160
     - 57 of 70
     - 84
     - 707
   * - 7
     - 1,414 of 2,160
     - 47 of 58
     - 58
     - 74

Tile testbench
==============

The tile is placed eight times in the top, where its ports are hidden behind
the valid tags of the top. The testbench ``tests/tb/cpr_tile_tb.sv`` drives
``cpr_tile`` directly, as the top drives each tile, and judges ``part_data``,
``seedraw_data`` and ``out_data`` after every edge. ``model/gen_tile_vectors.py``
builds 32-lane streams, runs the model over them and writes, for one tile of
each stream, the values that every word gives at the tile's ports
(``tile_ports`` in the model) to ``tests/cases/tile_*.hex``. Sign-off runs it
as an extra testbench of ``cpr_tile`` in its coverage and mutant checks. You
can also build and run it alone with Verilator:

.. code-block:: sh

   python3 model/gen_tile_vectors.py                     # regenerates tests/cases/tile_*.hex
   make check-tile-bench CHECKS_DIR=build/<folder>       # every run must end with BENCH PASS
   make check-tile-bench-bad CHECKS_DIR=build/<folder>   # two changed vector files must fail

The testbench knows the ranks of the tile's ports and the timing of the tile's
reset, and nothing of the datapath:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Ranks of ``raw_data``, ``part_data``, ``total_data``,
       ``seedraw_data``, ``seed_data`` and ``dl1_data``, ``dl2_data``,
       ``out_data``
     - 1, 5, 10, 18, 22, 38, 42
     - Ranks and latency
   * - Thresholds and step that a word takes
     - those at the enabled edges that move it into ranks 2 and 25
     - Settings and registers
   * - Tile's reset register
     - ``rst_n`` registered once on the free clock, clearing at every
       enabled edge while it is low
     - Enable and valid tag
   * - Reset window
     - from the second enabled edge after ``rst_n`` falls until the tile's
       reset register rises
     - Enable and valid tag

The testbench drives ``en`` high in every reset cycle, because the top ORs it
with the core reset, and offers the first word one edge after the tile's
reset register has risen, or later. In each enabled cycle every input carries
the word that its rank takes next (``dl1_data`` and ``dl2_data`` carry the
same lanes as ``raw_data``, as the delay lines do). All other inputs are
random in each cycle (idle cycles, reset cycles and ranks without a word),
with ``cfg_step`` kept to the legal steps 5 to 7. The one exception is
``total_data`` for a rank that a reset has emptied, which carries an empty
window (count and sums 0), as the combiner forms for a word without a valid
tag. ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is random.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Rule, after every edge and held through idle cycles
   * - ``part_data``
     - All 76 bits equal the model's when rank 5 holds a word. In the reset
       window both ring counts are 0 and the sums are not judged.
   * - ``seedraw_data``
     - All 11 bits equal the model's when rank 18 holds a word, which
       includes 0 for an empty or zero window. In the reset window the valid
       bit is low and the raw seed is not judged.
   * - ``out_data``
     - All 64 bits equal the model's when rank 42 holds a word.

Nothing else is judged. The ports are free before the first reset has acted,
and after each reset until the first word after it reaches them, because the
ranks then hold what they captured during the reset. The edge at which
``rst_n`` is first sampled low is an ordinary edge, so a word that it moves
onto a port is judged bit-exactly. At the end of a run the number of words
judged at each output, and the number of cycles judged in reset windows, must
equal the numbers that the generator computed from the schedule. A run
therefore cannot pass by judging nothing.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Run
     - What it covers
     - Words judged at ``part_data``, ``seedraw_data``, ``out_data``, and
       cycles judged in reset windows
   * - ``stream``
     - 800 words in three streams (tiles 3, 5 and 1) of 16QAM with noise, a
       gain from 0.7 to 1.3 and a phase walk, words of random bytes and words
       of middle-ring symbols. Each word takes random thresholds and a random
       step, and one to three idle cycles come before about one word in
       eight. The streams
       start after the power-up reset, a reset of two cycles in mid-stream
       (the tile's minimum) with the first word at the earliest edge, and a
       reset of 37 cycles in mid-stream. 1,047 cycles.
     - 790, 751, 679, 73
   * - ``windows``
     - The constructed words of the top's ``windows`` run (empty windows and
       a zero window next to a quarter-turn wrap, a word of middle-ring
       symbols, all-zero words and saturating symbols) at the default
       settings, seen by tiles 3, 0 and 7, with idle cycles and a stopped
       stream before each reset. Then, at tile 5, 12 words whose components
       all lie on decision boundaries (+-64), at steps 5, 6 and 7 in turn,
       and 44 words of the stream's kind that carry them to ``out_data``.
       In each boundary word every error of test phase 0 is -128, so D(0) is
       2^17, the top bit of the 18-bit distance, and D(-1) and D(1) stay
       below it and win; the generator requires this of all 12. 537 cycles.
     - 274, 222, 126, 144
   * - ``resets``
     - 19 streams of 0 to 70 words, so that a reset of 2, 3, 5 or 37 cycles
       finds the pipeline filled to every interesting depth (words just
       before and after ranks 5, 18 and 42), with the stream running or
       stopped, and the first word at the earliest edge or up to 30 cycles
       later. 983 cycles.
     - 339, 182, 45, 211

Each run takes a few milliseconds. ``check-tile-bench-bad`` changes one
expected ``out_data`` of the ``stream`` run and one expected ``seedraw_data``
of an empty window in the ``windows`` run, and requires that each run fails
with that word named.

Findings
--------

All three runs pass on the RTL. Every word that reaches an output matches the
model, and in every cycle of every reset window both ring counts of
``part_data`` are 0 and the valid bit of ``seedraw_data`` is low. The reset
window checks fail as they must when the tile's reset register is stuck high
(mutant 91 below), in the first cycles of the power-up reset.

The specification (section Enable and valid tag) ends its paragraph on the
tile's reset with the rule that ``seedraw_data`` is 0 whenever its valid bit
is low outside a reset. The
testbench applies it to every word, where the bit-exact check already
requires it, and not to the interval after a reset, which the sentence before
declares free. Read literally for that interval as well, the rule fails on
the RTL after a reset with a single clearing edge. The raw seed register loads
the angle of the last valid window at that edge while the valid bit is
cleared, and holds it until the next enabled edge:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Seen at ``seedraw_data`` after the reset
   * - ``stream``, reset of two cycles at cycle 427, first word one cycle
       after the release
     - 0x2fb in cycle 430
   * - ``resets``, resets of two cycles at cycles 447 and 681
     - 0x10c in cycle 450, 0x1e1 in cycles 684 and 685

A reset of three cycles or more clears the angle as well. A core reset of the
top (at least 37 cycles) therefore does not show it, and the top ignores the
ports of the tile in that interval anyway.

Coverage
========

Sign-off's coverage check counts the lines and branches that all runs reach
together. The tile is counted where it stands, in its eight instances under
the top's testbench, and through the three runs of the tile testbench. The top
was run at commit d329b3f, whose RTL, testbench and vectors are those of
a1c2a80. The tile was run with the RTL, testbenches and vectors of commit
76a1f47:

.. code-block:: sh

   signoff run signoff/cpr_top.toml --only bench,coverage,mutants -j 4 --out build/h_cov/top_final
   signoff run signoff/cpr_tile.toml --only design,bench,coverage,mutants -j 3 --out build/h_tile2/run

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``cpr_top``
     - 100% (344 of 344)
     - 99.3% (136 of 137)
     - the saturated slip total in ``cpr_register_core``
   * - ``cpr_tile``
     - 100% (171 of 171)
     - 100% (71 of 71)
     -

The one branch left needs 2^32 - 16 slips. An input can reach it, so it is not
excluded. The saturating add is proved by ``make check-slip-proof`` instead
(see Not covered). No ``[[coverage.exclude]]`` entry is used at either level.
The top's testbench alone also reaches every line and branch of the tile.

Mutants
=======

The same runs give the mutant figures. The top's check took 18 minutes at
``-j 4`` and the tile's 188 s at ``-j 3``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``cpr_top``
     - 28 of 30
     - 19 of 20, one more proved equivalent
   * - ``cpr_tile``
     - 30 of 30 (29 by the top's testbench alone)
     - 5 of 6 (83%), the only control mutants in the draw that are not
       equivalent (4 of 6 by the top's testbench alone)

The mutants of the search that survived earlier draws (the saturation of the
quarter-LSB error, and the +64 decision threshold moved to +72) are caught by
the search corners in the ``settings`` run, and the second pass-through stage
accepting in the first cycle of a core reset is caught by the exact soft-bit
check in every run with a core reset. The three survivors of the top have no
effect at the ports:

* ``cpr_register_core.sv``: a bit of the saturated value of the slip count
  inverted. It shows only once the count has reached 2^32 - 16, which no run
  can reach (see Not covered).
* ``cpr_window_add.sv``: bit 0 of a window's first count stuck at 1. The
  count is only compared with zero, and a count of zero comes with a sum of
  zero (non-ring lanes and untagged pairs add nothing), which gives no seed
  either way.
* ``cpr_register_core.sv``: ``!settings_ack`` stuck at 1. The core then loads
  the settings in each cycle while it sees the request. The transfer
  register that it loads changes only when a new transfer starts, which
  needs the acknowledge seen low on the bus side, and by then the core has
  seen the request low for at least an ``apb_pclk`` cycle. Both resets at
  their minimum length withdraw the request first, so the extra loads always
  reload the same values.

A fault that reads only 17 of each distance's 18 bits in the phase select
(``cpr_phase_select.sv``, ``distances[18*i +: 17]``) passed every run
until the ``windows`` run of the tile testbench got its boundary words: the
built tile's distances reach 2^17 only when every error of a test phase is
-128. With the fault, D(0) of those words reads 0 and phase 0 wins, and
``out_data`` of the first boundary word that reaches it differs (cycle 516
of ``windows``, by ``make check-tile-bench`` on a copy of the RTL with the
fault). The tile's sign-off configuration plants it as a fault (see
Faults).

An earlier draw also left a bit of one distance stuck at 0 in the
comparisons of the phase select. Such a fault can only let a test phase win
against higher ones, and the encoder gives the highest winner, which is the
true one, and the fault has no effect either.

Three mutants of the tile change only the ports of the tile, which the top's
testbench cannot observe, because sign-off's design check refuses a testbench
that reaches inside the design (``bench/inside``). The top's valid tags and
the unwrap hide them at the top's ports. The tile testbench (see Tile
testbench) judges those ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Effect at the tile's ports, and the run of the tile testbench that
       catches it
   * - 91, ``cpr_tile.sv``: ``tile_reset_n`` stuck at 1 (control)
     - The reset clears nothing, so the ring counts in ``part_data`` and the
       valid bit of ``seedraw_data`` in the reset window come from the words
       that were inside. Caught by ``windows``.
   * - 14, ``cpr_seed_angle.sv``: bit 3 of the raw seed of an invalid window
       set (all modules)
     - ``seedraw_data`` reads 0x008 instead of 0 for every window without a
       seed. Caught by ``windows``.
   * - 92, ``cpr_seed_angle.sv``: the reset of the valid line held off
       (control)
     - Survives. After a short reset, valid bits of the words that were
       inside stay in the seed angle's valid line and reach ``seedraw_data``
       after the reset, before the first word does.
       The valid bit of ``seedraw_data`` itself is still cleared in the reset
       window, and the specification leaves the port free after it. No test
       of the specified behaviour can therefore catch it. A copy of the testbench
       that also required the valid bit low in that interval caught it in the
       ``stream`` run (0x6e9 in cycle 431, after the reset of two cycles at
       cycle 427).

Note that ``[[extra_bench]]`` does not count at a release. There the tile
stands at the top's testbench alone, with 29 of 30 over all modules and 4 of
6 in control logic (67%, against the bar of 70%).

Faults
======

Sign-off's faults check plants each fault that the configurations name in a
copy of the project and requires a check that passes without it to fail
with it. The fault files are in tests/cases/, each a patch whose first line
says that it is a deliberate test bug.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Fault
     - What it changes
     - What catches it
   * - ``phase_select_distance`` (``cpr_tile``)
     - The phase select reads 17 of each distance's 18 bits.
     - Sign-off's bench check, by the ``windows`` run of the tile testbench
   * - ``sram_setup_uncertainty_func``, ``sram_setup_uncertainty_shift``
       (``cpr_top``)
     - The SRAM clock pins of the ``func`` or ``shift`` SDC keep their hold
       uncertainty but lose their setup uncertainty.
     - ``make check-sdc`` (scripts/check_sdc.py), which requires every object
       given a clock uncertainty in a constraints file or in the flow's Tcl
       to get both a setup and a hold value, because a pin's uncertainty
       takes the place of its clock's for both checks

``make check-sdc-bad`` shows the SDC check failing on two bad cases: a pin
list with a hold uncertainty alone, and an option that the check cannot read.
The check compares objects by their text within a file and does not resolve
them on a netlist, so two texts that name the same pins count as two
objects.

Gate-level runs
===============

The same testbench runs on the routed top with its eight routed tiles, which
no level of sign-off simulates together. ``make check-gate-workload`` and
``make check-gate-resets`` compile the top's and the tile's final netlists
with Verilator (the tile once, as a separate module), with cell models that
Yosys writes from the kit's typical Liberty, the latch model of ICGx1 and the
SRAM's behavioural model, and run the testbench from random starts
(``seedN``) and from all ones:

.. code-block:: sh

   make check-gate-workload                          # workload from seed 1 and from all ones
   make check-gate-resets                            # the reset runs and pass_through, seeds 1 to 3 and all ones
   make check-gate-bad                               # a tile netlist with one gate inverted must fail both
   make check-gate-resets GATE_TOP_DIR=build/NAME GATE_RESET_RUNS="core_reset.seed2 windows.ones"

``GATE_TOP_DIR`` and ``GATE_TILE_DIR`` (or ``GATE_TOP_NETLIST`` and
``GATE_TILE_NETLIST``) select another routed database, ``GATE_DIR`` the
build folder. A run passes on ``BENCH PASS`` as its last line, and the
workload also needs 32.00 symbols per enabled cycle and a latency of 45. The
compile takes 17 to 20 minutes at three threads, and the runs of both targets
together take about 90 s. The results are in the run record *Gate-level runs
on the routed netlist*.

Vector files
============

Each file in ``tests/cases/`` holds 512-bit entries in hex, with comment lines
that name each block. Entry 0 holds the magic number 0x43505256, the number of
segments and the number of entries. Each segment (a stream that starts from a
core reset) has two descriptor entries of sixteen 32-bit slots each:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Slot
     - Content
   * - 0, 1
     - first input entry, number of input words
   * - 2, 3
     - first expected output entry, number of outputs (one less than the
       inputs, because a window needs the next word)
   * - 4
     - slips of the whole segment, final because the last 45 words slip
       nothing
   * - 5 to 7
     - RING_INNER, RING_OUTER and STEP of the segment
   * - 8, 10
     - first entry of the transmitted symbols and the mean squared error
       allowed against them (0 when there are none)
   * - 9
     - number of settings boundaries (0 to 2)
   * - 11 to 13
     - a word at which the run acts, the slips counted before it, and the
       number of words to offer
   * - 16 to 23, 24 to 31
     - for each boundary: kind (0 thresholds, 1 step), the word at which the
       run starts the write or the reset, the first candidate and the number
       of candidates, the candidates' outputs (three words each), the outputs
       with the new settings throughout, and the new RING_INNER and
       RING_OUTER with STEP

In ``reset_release.hex``, segment 0 holds the words offered from a core
reset's release, with the first word that may be accepted and the number of
candidates in slots 11 and 12. Each of the following segments holds, without
inputs, the outputs of the model run that starts at one candidate word.

Not covered
===========

* Saturation of SLIP_COUNT needs 2^32-1 slips, which no run can reach. The
  saturating add and the clear on read are proved instead by
  ``make check-slip-proof``.
* Only ``NUM_TEST_PHASES`` = 3, the built size, is simulated, because the
  testbench does not override parameters. CONFIG is checked for 3. The top
  bit of a distance is reached at that size by the boundary words of the
  tile testbench's ``windows`` run.
* Scan (``scan_en`` and ``scan_mode`` are held at 0) is covered by the scan
  shift simulation, not by this testbench.
* Sign-off's gate simulation runs every run from three random starts and
  from all ones on the top's netlists with the tiles as RTL, and on the
  tile's netlists inside the top's RTL. The routed top with its eight routed
  tiles is run by ``make check-gate-workload`` and ``make
  check-gate-resets`` (see Gate-level runs).
* The top's testbench does not judge the ports of the tile, because it may
  not reach inside the design. The tile testbench judges them with
  ``dl1_data`` and ``dl2_data`` always carrying the word of ``raw_data``, and
  leaves free what the specification leaves free: the ports before the
  first reset, every field but the ring counts and the seed valid bit in the
  reset window, and every port after a reset until the first word after it
  reaches that port.
* Only the clock ratio of 0.941 ns to 10 ns is simulated. The reset offsets
  cover every cycle of both handshakes at that ratio.
