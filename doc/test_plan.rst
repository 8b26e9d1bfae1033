=========
Test plan
=========

The self-checking testbench ``tests/tb/cpr_top_tb.sv`` drives ``cpr_top``
through its ports only and judges every symbol word, every soft-bit word and
every APB access against the specification and the interface description. The
vectors come from the bit-exact model: ``model/gen_vectors.py`` builds the
stimulus, runs ``model/cpr_model.py`` and writes one file per run to
``tests/cases/``. The testbench reads that file with ``$readmemh`` and knows
nothing of the datapath rules itself.

Running the testbench
=====================

Sign-off builds the testbench with Verilator and runs it once for each run in
the bench entry of ``designs/cpr_top.json``, from the project's root:

.. code-block:: sh

   signoff run signoff/cpr_top.toml --only design,bench --out build/bench/so

A run is selected with ``+test=NAME`` and takes the clock period from
``+period_ns``, which sign-off appends (0.941 ns). ``apb_pclk`` runs at 10 ns
with a phase of 3.37 ns, so the two clocks never share an edge. Each run
reports its progress as it goes, ends with ``BENCH PASS`` or ``BENCH FAIL``,
and stops with ``BENCH FAIL`` when its watchdog (a cycle budget for each run)
expires. All eleven runs together take about 1.3 s of simulation on the RTL.

After a change to the model or to the stimulus, you regenerate the vectors and
commit them with the generator:

.. code-block:: sh

   python3 model/gen_vectors.py            # every run
   python3 model/gen_vectors.py settings   # one run

The generator constructs the words of each special case and checks in the
model that the case is really there (for example that a window is empty, that
a seed is exactly 1000, or that the search chooses every test phase), and it
stops with the failed condition if a case is missed.

What every run checks
=====================

The figures that the testbench takes from the interface description (latency,
reset lengths, the cycles after a reset in which words are dropped, the
settings boundary windows and the wait limits) stand once, as localparams at
the top of the testbench.

Every run applies both resets at their minimum length from the simulator's
start state, waits for STATUS to read 0x3 and then runs its own sequence. The
following checks are always on:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Output data
     - Each word with ``sym_out_valid`` high is the next accepted word, and
       its 512 bits equal the model's output for that word. A failure prints
       the word and the first differing lanes, expected and seen.
   * - Latency
     - For every word, ``t_out - t_in`` minus the idle input cycles ``t`` with
       ``t_in < t < t_out - 1`` is exactly 41.
   * - No extra output
     - ``sym_out_valid`` is never high without an accepted word inside, so
       words offered while the core is not ready, and words inside at a core
       reset, must never appear.
   * - Held words
     - When a stream stops, exactly 39 words stay inside (words ``N-39`` to
       ``N-1``), and they leave only when later words push them out.
   * - Output hold
     - After the first output of a stream, ``sym_out_data`` does not change
       while ``sym_out_valid`` is low.
   * - Pass-through
     - A soft-bit word leaves two cycles later, unchanged, with
       ``soft_out_valid`` high, and ``soft_out_valid`` is low otherwise.
       ``soft_out_data`` holds between valid cycles. Words offered during a
       core reset, or in the first cycle after it, are dropped.
   * - APB
     - ``apb_pready`` ends every access within 16 cycles and stays low while
       the APB reset holds the bus side. Every access checks ``apb_pslverr``.

A settings change in a running stream takes effect at one word boundary
inside a window. The generator writes the expected output for every candidate
boundary, and the testbench drops each candidate that an output word
contradicts, so both sides of the boundary are checked bit-exactly and the
boundary is found from the outputs. Where two neighbouring candidates give
identical outputs (at most three, which the generator enforces), the
testbench reports the range. The boundary must lie in the window stated in
the specification (section Settings boundary window), counted in words of a
gap-free stream from the end of the write or of the APB reset.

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
     - 700 words of 16QAM with noise, phase walk and a drift across a
       quarter turn, an idle input cycle about one in 140, pass-through
       traffic and periodic SLIP_COUNT reads. Prints
       ``FIGURE symbols_per_enabled_cycle`` (32 output symbols per enabled
       cycle over the output window) and ``FIGURE latency_cycles``.
     - DR-2, DR-12
     - 0.1 s
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic after slips were counted: junk words
       during the reset and in its first cycles are dropped, SLIP_COUNT ends
       with ``apb_pslverr`` and STATUS reads 0 during the reset, STEP is
       written during the reset, a read in the first ``apb_pclk`` cycle
       after it works, the count restarts from 0. Then 120 words at
       ``k = 7`` (every test phase chosen), and a core reset with the stream
       stopped, whose 39 held words never leave, followed by a burst that
       shows that step 7 was reloaded.
     - DR-1, DR-3, DR-6, DR-14
     - 0.1 s
   * - ``apb_reset``
     - ``apb_presetn`` alone twice in a running stream. The first, with the
       settings at their defaults, holds an access across the reset and
       leaves the stream bit-exact. A write of step 5 is found at its
       boundary, then the second reset returns step 6, which is found at its
       boundary too, with a read in the first cycle after the reset.
     - DR-3, DR-13
     - 0.1 s
   * - ``reset_length``
     - Both resets at their minimum length, alone and together: from the
       start state, ``rst_n`` alone in mid-traffic (written step 7 kept and
       reloaded), ``apb_presetn`` alone with written settings (defaults
       reloaded), both together in mid-traffic, and both with the bus side
       first and the stream stopped. A burst after each is checked
       bit-exactly.
     - DR-1, DR-3, DR-14
     - 0.1 s
   * - ``reset_settings``
     - A STEP write, then ``rst_n``, ``apb_presetn`` or both at their minimum
       length, started at each ``clk`` cycle from 0 to 11 after the write
       and every 5 cycles up to 67 (``rst_n``, both), or at each
       ``apb_pclk`` cycle from 0 to 6 (``apb_presetn``). After each, STEP
       reads the expected value, STATUS reads 0x3 and a burst shows that the
       core holds the same step.
     - DR-3
     - 0.8 s
   * - ``reset_slip``
     - A SLIP_COUNT read of 4 counted slips, with the same reset offsets
       across its snapshot handshake. After a core reset the held read gives
       ``apb_pslverr``, the count or 0, and the next read gives 0. After an
       APB reset alone the held read and the next read together give the
       count or 0, because a snapshot taken before the APB reset is lost
       with the bus side.
     - DR-3, DR-5
     - 0.7 s
   * - ``settings``
     - RING_OUTER and then STEP written in a gap-free stream, each boundary
       found and both sides checked bit-exactly, then every test phase at
       ``k = 5``. A write and a SLIP_COUNT read with the stream stopped both
       complete.
     - DR-2, DR-6, DR-13
     - 0.1 s
   * - ``slips``
     - A zero-phase stream whose raw seeds straddle the quarter turn and a
       slow drift across a quarter turn count nothing. Then 120 words whose
       phase moves by an eighth of a quarter turn each word count exactly
       the model's 117 slips, summed over reads taken while they occur (a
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
       from 0x18 to 0xFC, defaults after each reset, and settings written
       back to back that reach the core.
     - DR-3, DR-6
     - 0.3 s
   * - ``pass_through``
     - Soft-bit words in every cycle with the symbol stream idle for
       hundreds of cycles, a core reset with soft-bit words in every cycle,
       and an APB reset that does not touch them.
     - DR-2, DR-14
     - 0.1 s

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
     - slips of the whole segment, final because the last 41 words slip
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

Not covered
===========

* Saturation of SLIP_COUNT needs 2^32-1 slips, which no run can reach. The
  saturating add is left to review of the RTL.
* Only ``NUM_TEST_PHASES`` = 4 is simulated, because the testbench does not
  override parameters. CONFIG is checked for 4.
* Scan (``scan_en`` and ``scan_mode`` are held at 0) is covered by the scan
  shift simulation, not by this testbench.
* Gate-level runs from random and all-ones start states are made by
  sign-off's gate simulation with the same runs.
* Only the clock ratio of 0.941 ns to 10 ns is simulated. The reset offsets
  cover every cycle of both handshakes at that ratio.
