============================
FRANCOLIN-CPR specification
============================

Design
======

FRANCOLIN-CPR recovers the carrier phase of one subcarrier polarization of
the 800G coherent DSP. In every enabled cycle it accepts 32 symbols of 16QAM,
estimates their phase in three steps (a fourth-power seed, a blind phase search
and a decision-aided refinement) and returns the 32 symbols derotated. The
DSP holds eight instances, one per subcarrier polarization. The block is built
in ASAP7 and runs at 1.0625 GHz (941 ps), which carries 34 GBd over 32 lanes.

The block consists of eight identical hardened tiles (``cpr_tile``, instances
``u_tile0`` to ``u_tile7``) of four lanes each, placed around a top level
(``cpr_top``). The top holds the feeder, the two delay lines of four SRAMs
each, the window combiner, the unwrap, the register file, the output register
and a 576-bit pass-through bus. The tiles meet only in the combiner and in the
unwrap, and both sit in the spine between the two rows of tiles.

The Python model ``model/cpr_model.py`` is the bit-exact reference for every
rule in this document. The vector generator runs the model and writes the vectors
that the testbench reads, and every output word must match the model
exactly.

Number formats
==============

A symbol word is 512 bits wide and holds 32 lanes. Lane ``k`` occupies bits
``16k+7..16k`` (I) and ``16k+15..16k+8`` (Q), both 8-bit two's complement.
Lane 0 is the earliest symbol. Tile ``t`` serves lanes ``4t`` to ``4t+3``.
The 16QAM levels are expected at ±32 and ±96 on each component, so the
decision thresholds of the search are 0 and ±64.

Angles are 12-bit fractions of a turn (4096 units per turn) and are read
modulo 4096. The following rounding rules apply throughout:

* ``v >> s`` is an arithmetic shift, which rounds toward minus infinity.
* ``RNE(v, s)`` is ``v / 2^s`` rounded to the nearest integer, ties to even.
* ``SAT8(v)`` clamps ``v`` to the range -128 to 127.
* ``round8(v, s)`` is ``SAT8(RNE(v, s))``.

Every product is rounded to 8 bits by ``round8`` before it is multiplied
again. Sums are carried at full width and never saturate.

Datapath
========

The steps below are listed in pipeline order. The widths table at the end of
this section gives the range of every intermediate value.

Ring classifier and fourth power
--------------------------------

Each tile classifies its four lanes in every word. For a symbol ``(I, Q)``:

.. code-block:: text

   r2   = I*I + Q*Q
   ring = (r2 <= RING_INNER) or (r2 >= RING_OUTER)
   a    = round8(I*I - Q*Q, 8)
   b    = round8(2*I*Q, 8)
   z4   = (a*a - b*b) + j*(2*a*b)       if ring, else 0

With the default thresholds (6144 and 14336), the inner ring (r2 = 2048) and
the outer ring (r2 = 18432) are used and the middle ring (r2 = 10240) is
excluded. Note that ``b`` saturates only at I = Q = -128.

A pair partial is the sum over lanes ``2q`` and ``2q+1`` of one word
(``q`` = 0 to 15) of the masked ``z4``, together with the number of ring
symbols in the pair (0 to 2). Tile ``t`` forms pairs ``2t`` and ``2t+1``.

Window combiner
---------------

The combiner in the top sums eight pair partials into one window per tile.
The window of tile ``t`` in word ``n`` holds pairs ``2t-3`` to ``2t+4``
(lanes ``4t-6`` to ``4t+9``), so it has 16 symbols centred on the tile's four
lanes. A pair index below 0 refers to pair ``index+16`` of word ``n-1``, and an
index above 15 refers to pair ``index-16`` of word ``n+1``. Windows therefore
span tile and word boundaries. The pairs of a word whose valid tag is 0 count
as zero with a ring count of zero, so the first word after a core reset sees
an empty previous word.

The window total carries the real and imaginary sums and the ring count of the
window (0 to 16).

Seed angle
----------

A window gives a seed only if its ring count is not zero and its sum is not
``(0, 0)``. Otherwise the raw seed is 0 and its valid bit is 0. A valid raw
seed is

.. code-block:: text

   r = cordic_angle(-re, -im) >> 2

so ``r`` (0 to 1023) is the phase in units of 1/4096 turn, with a quarter-turn
ambiguity. The sum is negated because at zero phase the fourth power of every
inner and outer 16QAM point lies on the negative real axis.

The vectoring CORDIC works in units of 2^-16 turn and rounds to 12 bits at the
end:

.. code-block:: text

   cordic_angle(x, y):
       acc = 0
       if x < 0:
           x, y, acc = -x, -y, 32768
       for i in 0 .. 13:
           if y >= 0:
               x, y, acc = x + (y >> i), y - (x >> i), acc + T[i]
           else:
               x, y, acc = x - (y >> i), y + (x >> i), acc - T[i]
       return ((acc + 8) >> 4) mod 4096

The right-hand sides use the values of ``x`` and ``y`` from before the step.
The function is never called with ``x = y = 0``. The angle table holds
``T[i] = floor(atan(2^-i) * 65536 / (2*pi) + 0.5)``:

.. list-table:: CORDIC angle table (units of 2^-16 turn)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - T[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

Only bits 15:4 of ``acc + 8`` reach the result, so a 16-bit accumulator that
wraps gives the same angle as the model's unbounded one.

Unwrap
------

The unwrap in the top resolves the quarter-turn ambiguity of the eight raw
seeds of a word and passes a 12-bit unwrapped seed ``u`` back to each tile.
The top two bits of ``u`` are its quarter ``Q`` and the low ten bits are the
raw seed, so ``u = 1024*Q + r``.

Each valid tile is compared with a left reference, which is the last valid tile
to its left in the same word or, for the first valid tile of the word, the
carried seed ``U`` of the previous words. With ``r_left`` the low ten bits and
``u_left`` the unwrapped seed of that reference:

.. code-block:: text

   d    = r_left - r(t)                      (-1023 .. 1023)
   j    = +1 if d > 512, -1 if d < -512, else 0
   Q(t) = ((u_left >> 10) + j) mod 4
   u(t) = 1024*Q(t) + r(t)
   slip = |d - 1024*j| > 256

The jump ``j`` is ``round(d/1024)`` with ties toward zero. A slip is an
ambiguous decision, in which the seed lies more than a quarter of a quarter
turn (256 units) from its reference after the jump.

An invalid tile takes the unwrapped seed of the last valid tile to its left in
the word, or ``U`` if there is none, and it counts no slip. After a word with
at least one valid tile, ``U`` becomes the unwrapped seed of the last valid
tile of that word. A word whose tiles are all invalid passes ``U`` to every
tile and leaves it unchanged. A word whose valid tag is 0 changes no state and
counts nothing.

The carried state has a valid flag ``CV``, and the core reset clears both
``U`` and ``CV``. While ``CV`` is 0 the first valid tile has no left
reference. It takes no jump and counts no slip, and its seed is
``u = 1024*(U >> 10) + r``, which is ``r`` after a reset. Tiles before it in
the same word get ``U`` (0 after a reset). ``CV`` is set by the first word
that has a valid tile.

The number of slips of a word is added to the slip counter, which saturates
at 2^32-1. For example, with ``U = 1000`` and ``CV = 1``, a word whose tile 0
is empty and whose tile 1 has ``r = 10`` gives tile 0 the seed 1000 and tile 1
the seed 1034 (``d = 990``, ``j = +1``), and counts no slip.

The unwrap takes three ranks, so that its loop is short. The first rank
captures the raw seeds. The second selects the first valid tile of the word
and registers its raw seed, and it forms the jumps and slips of every later
valid tile against the valid tile to its left, which depend only on the
current word. The third rank holds the loop. It compares the raw seed of the
first valid tile with the low ten bits of ``U`` (a 10-bit subtraction),
rounds the difference to a jump, and adds that jump and the prefix sums of the
in-word jumps onto the carried quarter (a 2-bit addition). The jump of the
first valid tile therefore applies to it and to every valid tile to its right.

Seed derotation
---------------

Each tile derotates the word from delay line 1 by its unwrapped seed:

.. code-block:: text

   derot(x, a):
       (c, s) = sincos(a)
       re = xr*c + xi*s
       im = xi*c - xr*s
       return (round8(re, 7), round8(im, 7))

   y = derot(x, u)        for each lane x of the tile

``sincos`` returns the cosine and sine at scale 128 from two tables of 513
entries, ``TC[g] = min(127, floor(128*cos(2*pi*g/4096) + 0.5))`` and
``TS[g] = floor(128*sin(2*pi*g/4096) + 0.5)`` for ``g`` = 0 to 512, which are
listed in `Sine and cosine tables`_. An angle ``a = 1024*qd + f`` (quadrant
``qd`` 0 to 3, ``f`` 0 to 1023) is folded as follows:

.. code-block:: text

   if f <= 512: (c1, s1) = (TC[f], TS[f])
   else:        (c1, s1) = (TS[1024 - f], TC[1024 - f])

   qd = 0: (c, s) = ( c1,  s1)
   qd = 1: (c, s) = (-s1,  c1)
   qd = 2: (c, s) = (-c1, -s1)
   qd = 3: (c, s) = ( s1, -c1)

The cosine is clamped to 127, so both values fit in 8 bits.

Blind phase search
------------------

The search tries ``B`` test rotations (``NUM_TEST_PHASES``) of each
seed-derotated symbol ``y``. Test phase ``m`` rotates ``y`` by multiplying it
with ``2^k + j*m``, which is done by shifts and adds, where ``k`` is the step
(the STEP register). The rotation turns ``y`` by ``atan(m*2^-k)`` and scales it
by ``2^k*sqrt(1 + m^2*2^-2k)``.

.. list-table:: Test phases
   :header-rows: 1

   * - B
     - m
     - largest ``|m|``
   * - 3 (built)
     - -1, 0, 1
     - 1
   * - 4
     - -2, -1, 0, 1
     - 2
   * - 5
     - -2, -1, 0, 1, 2
     - 2
   * - 6
     - -3, -2, -1, 0, 1, 2
     - 3

The block is built with ``B = 3``. The requirements accept three to six test
phases once the trial synthesis gives the area, and the trial synthesis of the
tile (a flat Yosys run) gave about 38,400 cells with three test phases and
about 40,800 with four. Three is the size nearest the estimate of 30,000 cells.
The four ranks later added for timing (section Ranks and latency) bring the
same run to about 39,500 cells with three test phases.

The test phases run from ``-floor(B/2)`` to ``B-1-floor(B/2)``. For each lane
and each ``m``:

.. code-block:: text

   tr = yr*2^k - m*yi
   ti = yi*2^k + m*yr

   for each component v of (tr, ti):
       s  = -3 if v < -64*2^k, -1 if v < 0, +1 if v < 64*2^k, else +3
       e  = v - 32*s*2^k
       eq = round8(e, k - 2)                 (units of 1/4 LSB)

   d = eqr^2 + eqi^2

``D(m)`` is the sum of ``d`` over the tile's four lanes. The search chooses the
``m`` with the least ``D(m)``, and a tie goes to the lower ``m``. For the chosen
``m`` it passes on, per lane, the rotated symbol
``ym = (round8(tr, k), round8(ti, k))`` and the decisions ``(sr, si)``, each
one of -3, -1, 1 and 3.

The search reports the rotation that it applied, from a table:

.. code-block:: text

   a(k, m)  = floor(atan(m * 2^-k) * 4096 / (2*pi) + 0.5)      for m >= 0
   a(k, -m) = -a(k, m)

.. list-table:: Search angles a(k, m) in units of 1/4096 turn
   :header-rows: 1

   * - k
     - m = -3
     - m = -2
     - m = -1
     - m = 0
     - m = 1
     - m = 2
   * - 5
     - -61
     - -41
     - -20
     - 0
     - 20
     - 41
   * - 6
     - -31
     - -20
     - -10
     - 0
     - 10
     - 20
   * - 7
     - -15
     - -10
     - -5
     - 0
     - 5
     - 10

The column ``m = -3`` is used only with ``B = 6``.

Legal step range
----------------

The test rotation scales a symbol by ``sqrt(1 + m^2*2^-2k)`` on top of the
exact ``2^k``, and the search cannot see that gain. The specification limits
``k`` so that the gain error stays below one LSB at the outer constellation
level, whose magnitude is ``96*sqrt(2)``, about 136 LSB. The gain error in LSB
is ``136*(sqrt(1 + m^2*2^-2k) - 1)``:

.. list-table:: Gain error at the outer level (LSB)
   :header-rows: 1

   * - k
     - ``|m|`` = 1
     - ``|m|`` = 2
     - ``|m|`` = 3
   * - 3
     - 1.06
     - 4.18
     - 9.23
   * - 4
     - 0.27
     - 1.06
     - 2.37
   * - 5
     - 0.07
     - 0.27
     - 0.60
   * - 6
     - 0.02
     - 0.07
     - 0.15
   * - 7
     - 0.00
     - 0.02
     - 0.04

With ``|m|`` up to 2 (B = 4 and 5) or 3 (B = 6), ``k = 4`` fails (1.06 LSB) and
``k = 5`` is the smallest step that passes. The smallest legal step is
therefore 5 for every legal ``B``. (With ``B = 3`` the step 4 would pass at
0.27 LSB, but the range is kept the same for every build.) The largest legal
step is 7, the largest value of the 3-bit field, and the search datapath is
sized for it. A larger ``k`` also spaces the test phases more finely, at about
5 units of 1/4096 turn for ``k = 7``.

Refinement and total angle
--------------------------

The refinement measures the phase left after the chosen test rotation:

.. code-block:: text

   Pr  = sum over the four lanes of (ymr*sr + ymi*si)
   Pi  = sum over the four lanes of (ymi*sr - ymr*si)
   rho = 0 if (Pr, Pi) = (0, 0), else cordic_angle(Pr, Pi)

   phi = (u - a(k, m) + rho) mod 4096

The seed ``u`` and ``rho`` are measured phases of the signal, while
``a(k, m)`` is the correction that the search applied, so it is subtracted. The
step ``k`` travels with the word from the search to this sum.

Final derotation
----------------

Each tile derotates the word from delay line 2 by its total angle,
``out = derot(x, phi)`` for each lane ``x``, with the same ``derot`` and
``sincos`` as the seed derotation. The output is therefore rounded to nearest
even and saturated to 8 bits.

Widths
------

The widths below hold every value that the rules above can produce. The tile
ports carry the pair partials, window totals and seeds at these widths.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Range
   * - ``r2``
     - 16 bits, unsigned
     - 0 to 32768
   * - ``a``, ``b``
     - 8 bits, signed
     - -64 to 64, -127 to 127
   * - ``z4`` (each component)
     - 17 bits, signed
     - -16129 to 6364
   * - Pair partial (each component), ring count
     - 18 bits, signed, and 2 bits
     - count 0 to 2
   * - Window total (each component), ring count
     - 21 bits, signed, and 5 bits
     - count 0 to 16
   * - Seed CORDIC ``x``, ``y``
     - 21 bits, signed
     - magnitude at most 600,998
   * - CORDIC accumulator
     - 16 bits, wrapping
     -
   * - Raw seed ``r``, unwrapped seed ``u``
     - 10 bits, 12 bits
     -
   * - Derotation sums ``re``, ``im``
     - 17 bits, signed
     - magnitude at most 32512
   * - Search ``tr``, ``ti`` at ``k = 7``
     - 16 bits, signed
     - magnitude at most 16768
   * - ``eq``, ``d``, ``D(m)``
     - 8 bits signed, 16 bits, 18 bits
     - ``D`` at most 131072
   * - ``Pr``, ``Pi``
     - 13 bits, signed
     - magnitude at most 3072
   * - Refinement CORDIC ``x``, ``y``
     - 14 bits, signed
     - magnitude at most 7155

Pipeline
========

Enable and valid tag
--------------------

``sym_in_valid`` is registered once, in one flop at the spine centre. That
register, ``en``, enables every register of every tile, every SRAM access and
the top's pipeline registers in the next cycle. The whole pipeline therefore
advances exactly once per accepted word and holds otherwise, and windows,
delay-line addresses and bank parity advance together. A window that spans a
word boundary always meets the next accepted word.

The following top registers see every clock edge and are not behind ``en``:
``en`` itself, the feeder register (loaded on ``sym_in_valid`` while the core is
ready), ``sym_out_valid``, the reset synchronizers and reset registers, the
core side of the register file with both handshakes, and the slip counter.
The slip counter adds only on enabled edges that carry a word with a valid tag.
Every clock gate that ``en`` drives, in the tiles and in the top, is enabled by
``en`` or the registered core reset, so that the synchronous reset reaches
every register while the stream is stopped.

A valid tag travels with the data through every rank. It gates every piece of
state carried from one word to the next (the combiner history, the carried
seed and the slip counter) and the output valid, so that nothing left from
reset or from an empty pipeline reaches a checked output. Datapath registers
without carried state have no reset.

Inside a tile, ``rst_n`` is registered once on the free clock. While that
register is low and the tile's clock gates are open, it clears the ring count
of each pair partial and of the captured window total, and the valid bits of
the seed angle's pipeline. From the second enabled edge after ``rst_n`` falls
until that register rises again, the tile's ports therefore show both ring
counts of ``part_data`` at 0 and the valid bit of ``seedraw_data`` low. The
other fields are free during the reset. After it, the ranks still hold what
was captured during the reset, which carries no valid tag, so the ports are
free until the first word after the reset reaches them. For a word whose
window gives no seed, ``seedraw_data`` is 0 with its valid bit low.

Ranks and latency
-----------------

A rank is a register stage counted in enabled edges from the feeder register
(rank 0). A word sits in the rank ``n`` register after the ``n``-th enabled
edge that follows its acceptance.

.. list-table::
   :header-rows: 1

   * - Rank
     - Level
     - Content
   * - 0
     - top
     - feeder register (west end of the spine)
   * - 1
     - tile
     - ``raw_data`` input register, and the write of the word into both delay
       lines (from the feeder register) at the same edge
   * - 2 to 4
     - tile
     - ring classifier, ``z2`` rounding, ``z4``, pair sums
   * - 5
     - tile
     - ``part_data`` output register
   * - 6 to 9
     - top
     - window combiner (6 captures at the spine, 9 is the total register at
       the spine output)
   * - 10
     - tile
     - ``total_data`` input register
   * - 11 to 17
     - tile
     - seed CORDIC, two steps per rank
   * - 18
     - tile
     - ``seedraw_data`` output register
   * - 19 to 21
     - top
     - unwrap (19 captures, 20 selects the first valid tile and forms the
       in-word jumps, 21 holds the loop and the seed register at the spine)
   * - 22
     - tile
     - ``seed_data`` and ``dl1_data`` input registers
   * - 23 to 25
     - tile
     - sine and cosine of the seed (23), seed derotation (24 and 25)
   * - 26 to 30
     - tile
     - blind phase search (26 test rotations, 27 slicing and errors, 28 and
       29 distances, 30 chosen phase)
   * - 31 to 38
     - tile
     - refinement and total angle (refinement CORDIC at 33 to 38), and the
       ``dl2_data`` input register at 38
   * - 39
     - tile
     - sine and cosine of the total angle
   * - 40, 41
     - tile
     - final derotation (40 products, 41 sums)
   * - 42
     - tile
     - ``out_data`` output register, after rounding and saturation
   * - 43
     - top
     - output collection register
   * - 44
     - top
     - ``sym_out_data`` register (east end of the spine)

The pipeline has 44 enabled edges from the feeder register to the
``sym_out_data`` register. Four ranks were added after the placement of the
tile, each to meet the period: two in the seed CORDIC, one between the test
rotations and the slicing, and one between the products and the sums of the
final derotation.

The latency L is 45 cycles, well inside the limit of 64. A word that is
presented in cycle ``c`` of a gap-free stretch appears at ``sym_out_data`` in
cycle ``c + 45``. Each idle input cycle while the word is inside the block adds
one cycle, so you count latency in enabled cycles.
``sym_out_valid`` is high in the cycle after an enabled edge that moved a word
with a valid tag into the ``sym_out_data`` register, and only then. Because the
pipeline moves only when words arrive, the last 43 words of a burst leave when
later words push them out, and a stream that stops holds them until it
resumes.

A word's window needs the pair partials of the next word, which is one rank
behind it, so the combiner holds the history of three words. The slips of a
word are added to the slip counter at the enabled edge that moves the word into
rank 21. After the stream stops with word ``N-1`` as the last accepted word,
word ``N-21`` is in rank 21, and the counter holds the slips of words 0 to
``N-21``.

Delay lines
-----------

Each of the two delay lines is four single-port SRAMs of 64 words of 256 bits
(``fakeram7_64x256`` behind the wrapper ``cpr_sram_64x256``), banked even and
odd. Each bank is two SRAMs wide. One SRAM of a bank holds the lanes of the
west tiles (0, 1, 4 and 5) and the other those of the east tiles (2, 3, 6 and
7). Both delay lines are written from the feeder register.

Word ``n`` (counted from the core reset) is written to bank ``n mod 2`` at
address ``(n div 2) mod 64``. At the same edge, the delay line reads word
``n - D`` from bank ``(n - D) mod 2`` at address ``((n - D) div 2) mod 64``.
Because ``D`` is odd, the read always falls in the other bank, and every SRAM
does exactly one access (a read or a write) per enabled cycle. The chip
enable is ``en`` or the registered core reset, and the write enable is
qualified by ``en``, so the SRAMs also read while the core is in reset. Those
words carry a valid tag of 0. Both pointers are the 7-bit word count modulo 128,
whose bit 0 selects the bank and whose bits 6:1 give the address, so a delay
line holds at most 127 words.

The read data passes the even/odd multiplexer and is captured by the read
register at the next enabled edge, and by the tile input register at the edge
after that. A word read with delay ``D`` therefore reaches the tile at rank
``D + 3``. The seed derotation needs the word at rank 22, with its seed, so
delay line 1 has ``D1 = 19``. The final derotation needs it at rank 38, with
the total angle, so delay line 2 has ``D1 + D2 = 35`` (``D2 = 16``). Both delays
are odd, as the banking requires.

Words read before the delay line has been filled after a reset carry a valid
tag of 0 and reach no checked output.

Settings and registers
======================

The register file has an APB bus side on ``apb_pclk`` and a core side on
``clk``. The registers are summarized below, and the interface description
gives every field, access and side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0x00
     - RING_INNER
     - inner threshold on ``I^2 + Q^2`` (default 6144)
   * - 0x04
     - RING_OUTER
     - outer threshold on ``I^2 + Q^2`` (default 14336)
   * - 0x08
     - STEP
     - search step ``k``, legal 5 to 7 (default 6)
   * - 0x0C
     - SLIP_COUNT
     - slips since the last read, saturating, cleared by a read
   * - 0x10
     - STATUS
     - settings loaded, core ready
   * - 0x14
     - CONFIG
     - ``NUM_TEST_PHASES``

Settings are sampled per word. A word takes the thresholds that the core side
holds at the enabled edge that moves it into rank 2, where the ring classifier
compares its ``I^2 + Q^2`` with them. It takes the step that the core side
holds at the enabled edge that moves it into rank 25, where the search applies
it, and the step then travels with the word to the angle sum. A window that
spans two words therefore mixes the thresholds of the two words lane by lane,
and the model does the same when it is given one set of settings per word.

A setting written over APB reaches the core by a level request and
acknowledge. The request is raised whenever the bus side holds a setting that
the core has not yet loaded, and the core loads all three settings at once.

Settings boundary window
------------------------

A write, or the reload after an APB reset, takes effect at one ``clk`` edge,
the load edge, at which the core loads all three settings. Every word whose
rank 2 edge comes after the load edge has the new thresholds, and every word
whose rank 25 edge comes after it has the new step. In a gap-free stream the
first word with the new step is therefore 23 words ahead of the first word
with the new thresholds.

Equivalently, with ``w`` the first word accepted at or after the load edge,
the new thresholds apply from word ``w - 1`` and the new step from word
``w - 24``, with or without idle cycles. To check both sides of a boundary
bit-exactly, you give the model one set of settings per word, split at these
two words.

The load edge follows the write by the handshake. Let ``W`` be the
``apb_pclk`` edge that completes the write (``apb_psel``, ``apb_penable`` and
``apb_pready`` high). If no transfer is running at ``W``, the bus side copies
the settings into its transfer register and raises the request at the next
``apb_pclk`` edge. The core's synchronizer takes two ``clk`` edges and the
load takes the third, so the load edge comes 10 ns plus two to three ``clk``
periods after ``W``. If a transfer is running, the next one starts only when
the bus side has seen the running transfer's acknowledge fall, which is six
``apb_pclk`` edges after the running transfer started. A write that completes
at the edge at which a transfer starts is not part of it and waits for the
next one.

The table gives the window in a gap-free stream, with ``w0`` the first word
accepted at or after ``W``. Each synchronizer can add one cycle when it
samples a changing level, which moves a boundary one word later.

.. list-table::
   :header-rows: 1

   * - Handshake at ``W``
     - Load edge after ``W``
     - First word with the new thresholds
     - First word with the new step
   * - idle
     - 12 to 13 cycles
     - ``w0 + 11`` to ``w0 + 12``
     - ``w0 - 12`` to ``w0 - 11``
   * - a write completed 3 ``apb_pclk`` edges before ``W``
     - 44 to 45 cycles
     - ``w0 + 43`` to ``w0 + 44``
     - ``w0 + 20`` to ``w0 + 21``
   * - a write completed 2 ``apb_pclk`` edges before ``W`` (back to back)
     - 55 to 56 cycles
     - ``w0 + 54`` to ``w0 + 55``
     - ``w0 + 31`` to ``w0 + 32``
   * - a transfer started at ``W`` (after an APB reset, or when a core reset
       ends)
     - at most 66 cycles
     - at most ``w0 + 65``
     - at most ``w0 + 42``

After an APB reset the defaults are loaded in the same way. The bus side
leaves its reset at the second ``apb_pclk`` edge after ``apb_presetn`` rises
and raises the request at the third, if no transfer is running, so the load
edge comes 20 to 30 ns plus two to three ``clk`` periods after the release.
The rules for ``w - 1`` and ``w - 24`` apply unchanged. A transfer carries
whatever the bus-side registers hold when it starts, so several writes in
quick succession can reach the core in more than one load, each a state that
the bus side held.

Clocks and resets
=================

``clk`` is the only clock of the tiles. ``apb_pclk`` (100 MHz, asynchronous to
``clk``) clocks only the bus side of the register file. The settings cross to
``clk`` by the request and acknowledge described above (a qualified crossing),
and the slip count crosses back by a snapshot handshake. Each reset is
synchronized in its own domain and used synchronously, because no ASAP7 scan
flop has an asynchronous reset.

A write, an APB reset and a core reset each mark the settings as not loaded,
so every reset alone is followed by a reload, and neither reset can leave the
two sides disagreeing. The core copies reset to the defaults. After a core
reset the feeder accepts words only once the tiles are out of reset and the
first reload has landed. An APB reset alone returns the settings to their
defaults, which reach the core through the same handshake, and leaves the
symbol stream running.

Reset lengths
-------------

Each reset must be held long enough to clear every clock, pipeline and
handshake that it reaches. ``rst_n`` passes a two-flop synchronizer to the
core reset register at the spine centre. That register resets the top's
registers (every clock gate of the top is enabled by ``en`` or the core
reset), drives the tiles' ``rst_n`` pins, where each tile registers it once
more on its ungated clock, and is synchronized into ``apb_pclk``, where it
withdraws both requests and marks the settings not loaded. With ``n`` the
number of ``clk`` edges that sample ``rst_n`` low, the core reset register is
high for ``n`` cycles, and the terms are as follows:

.. list-table::
   :header-rows: 1

   * - Core reset term
     - Needs
   * - top registers, one edge with the reset high and the gates open
     - ``n`` >= 1
   * - tiles, whose reset register lags the top by one edge
     - ``n`` >= 2
   * - no word accepted in reset (``en`` is loaded low two edges after the
       first low sample, as the core reset register rises, and core ready is
       cleared one edge later)
     - ``n`` >= 2
   * - the bus side sees the reset (one ``apb_pclk`` period plus setup and
       hold of its first synchronizer flop)
     - ``n`` >= 11 (10.35 ns)
   * - both handshakes idle before the reset ends (the bus side samples the
       reset within one ``apb_pclk`` period, synchronizes it in another,
       withdraws both requests at the next edge, and the core sees them low
       within three ``clk`` cycles, 32.8 ns with margin)
     - ``n`` >= 36 (33.9 ns)

``rst_n`` must therefore be low for at least 37 ``clk`` cycles (34.8 ns),
which gives 36 clean samples and one cycle for the sampling phase. The core
then leaves reset with both handshakes idle on both sides, and the bus side
starts the reload once it sees the reset end. Note that a core reset shorter
than 11 cycles can be missed by the bus side, and the core then stays not
ready until the next settings write.

``apb_presetn`` passes a two-flop synchronizer and is used directly as the
bus side's synchronous reset. With ``m`` the number of ``apb_pclk`` edges that
sample it low, one edge resets the bus-side registers (``m`` >= 1). Both
handshakes are idle when the bus side leaves reset if the first edge drops
both requests, the core drops its acknowledges within three ``clk`` cycles,
and two more edges flush the acknowledge synchronizers (``m`` >= 3).
``apb_presetn`` must therefore be low for at least 4 ``apb_pclk`` cycles
(40 ns). The transfer register and the slip snapshot have no reset, so that a
reset of one side cannot change data that the other side may be sampling.

When both resets are applied together, each must meet its own minimum.

After ``rst_n`` rises, the core reset register falls at the third ``clk``
edge that samples the release, and the tiles leave reset one edge later. The
bus side sees the end of the reset at the second ``apb_pclk`` edge that
samples the core reset register low and raises the reload request at the
third, and the core loads three ``clk`` edges after the request rises. Core
ready is set at that load edge, 26 to 40 ``clk`` cycles after the release, and
the feeder accepts words from the next cycle.

Floorplan
=========

The floorplan below is a first estimate. Its sizes will be set from the trial
synthesis and placement, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
   * - Tile
     - 64.8 x 129.6 um (1:2), 8,400 um², 58% at about 4,870 um² of cells
   * - Tile rows
     - four tiles and three 12 um channels, 295.2 um
   * - SRAM row
     - four facing pairs with 9.5 um pin channels, 304 um
   * - Spine
     - the SRAM row with a cell strip above and below it, about 70 um tall
   * - Die
     - about 306 x 331 um
   * - Top utilization
     - about 50%, against the limit of 52%

Tile
----

A tile is estimated at 30,000 cells with an average of about 0.162 um² per
cell, which gives about 4,870 um² of cells. At the utilization limit of 58%
this needs 8,400 um². The tile is 1:2, so its width is ``sqrt(8400/2)`` =
64.8 um and its height 129.6 um, which is 1,200 placement sites of 0.054 um and
480 rows of 0.27 um.

The tiles are placed in two rows of four. The north row is tiles 0 to 3 and
the south row tiles 4 to 7, both from west to east, and the north row is
mirrored (MX) so that every tile faces the spine. All tile pins are on the
spine edge, on M5 and M3. A row is ``4 x 64.8 + 3 x 12`` = 295.2 um wide with
the plain channels at their limit of 12 um.

SRAM row
--------

The eight SRAMs form four facing pairs. A facing pair is the even and the odd
SRAM of one delay line and one half, so each delay line has a west pair and an
east pair. The SRAM (33.25 x 46.8 um) has all pins on one edge on M4, so the
even SRAM is placed MY and the odd SRAM R0, with their pins facing a shared
channel. The channel holds only the even/odd read multiplexer (about 34 um²).
The read register sits at the channel mouth, and the hold buffers on the write
data are placed once per bit before the fork to the two SRAMs. The row is
``8 x 33.25 + 4 x 9.5`` = 304 um wide.

From west to east the spine holds the feeder, the west pairs of delay lines 1
and 2, the combiner, unwrap, ``en`` register and register file in the strips
at the centre, the east pairs, and the output register. The pass-through bus
has its first stage in the north strip and its second in the south strip.

Die width
---------

The tile rows set the width. With an edge margin of 5.4 um at the west and
east edges, the die is ``295.2 + 2 x 5.4`` = 306 um wide. The SRAM row fits
inside it with 1 um to spare at each end, which is why the pin channels are
held to 9.5 um. With 12 um channels the row would be 314 um wide and would set
the width (the design review, finding DR-8).

Spine height
------------

All east-west wiring of the top runs in the spine, because over the tiles the
top has only M7, which is vertical. Over an SRAM only M6 is free in that
direction. The spine's height is set from the cut count at the worst
SRAM-covered cut, which is the cut between tile columns 0 and 1 (and, by
symmetry, between columns 2 and 3). It lies over the odd SRAM of the outer
west pair.

.. list-table:: Nets at the cut between tile columns 0 and 1
   :header-rows: 1

   * - Nets
     - Count
   * - Feeder lanes going east (every lane is needed east of the cut, by
       tiles 1 to 3 and 5 to 7 or by the SRAMs of the other three pairs)
     - 512
   * - Outputs of tiles 0 and 4 going to the output register
     - 128
   * - Delay-line read data (outer pair to tiles 1 and 5, inner pair to
       tiles 0 and 4)
     - 256
   * - Pair partials, raw seeds, window totals and seeds of tiles 0 and 4
       (``2 x (76 + 11 + 47 + 12)``)
     - 292
   * - Settings bus
     - 35
   * - SRAM control of the outer pair, ``en`` and reset
     - about 20
   * - Total
     - about 1,243

The horizontal tracks are M2 (0.036 um pitch), M4 (0.048 um) and M6
(0.064 um). Over the SRAM, 46.8 um of M6 gives 731 tracks. The strips give
64.2 tracks per um of height on the three layers together. The global router
removes 25% of the capacity, and the nets at the cut are kept to about 75% of
what remains, which leaves the rest for the local wiring of the strip cells.

.. list-table::
   :header-rows: 1

   * - Spine height
     - Tracks
     - After the 25% adjustment
     - Nets at the cut, share of the adjusted tracks
   * - 60 um
     - 1,579
     - 1,184
     - 1,243 (105%)
   * - 70 um
     - 2,221
     - 1,666
     - 1,243 (75%)

The spine is therefore about 70 um tall, with a cell strip of about 11.6 um
above and below the SRAM row. A trial global route of the top confirms it
before the outline is frozen.

Die height and top utilization
------------------------------

The die is ``2 x 129.6 + 70`` = 329.2 um plus a margin of about 1 um at the
north and south edges, so about 331 um tall. The margins are too narrow for
cell rows, which is why both pass-through stages sit in the spine strips, about
130 um of M7 from each edge.

The die is about 101,300 um². The tiles take 67,200 um², which leaves
34,100 um² for the top, of which the SRAMs take 12,450 um². The top's
utilization is ``(top cells + SRAMs) / (die - tiles)``. At the limit of 52% the
top's own cells may take 5,280 um². The estimate of 18,000 cells at about
0.26 um² each (scan flops make up much of the top) gives about 4,600 um², or
about 50%.

Measured sizes
--------------

The trial synthesis and placement set the sizes above. Their figures are
recorded here.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Measured
   * - Tile cells
     - 30,000, 4,870 um²
     - 60,951 after synthesis, 7,485 um² after placement (fb6d8e0)
   * - Tile outline and utilization
     - 64.8 x 129.6 um, 58%
     - 85.05 x 170.1 um, 54.2% of the core (fb6d8e0)
   * - Top cells
     - 18,000, 4,600 um²
     - 22,581 after synthesis, 4,805 um² after placement
   * - Die and top utilization
     - about 306 x 331 um, about 50%
     - 386.64 x 412.02 um, 39.6%
   * - Nets at the worst spine cut, after global route
     - about 1,243 (75%)
     - 1,028 over an SRAM (62% of the adjusted tracks), with up to 455 more
       nets that the trial route sent over the tiles

The tile holds about twice the estimated cells. Most of them are in the eight
derotators (17,224 cells), the forty squarers (9,520) and the
two vectoring CORDICs (11,589). The corrected planned size of the tile is
therefore 61,000 cells and 7,500 um², and that of the top 23,000 cells.
NUM_TEST_PHASES is 3, the legal size nearest the estimate. The run records
under runs/ give the commands and the reports.

Outline at RTL freeze
---------------------

The RTL is frozen at commit d68f7ec, and the outline below is fixed with it.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen outline
   * - Tile
     - 85.05 x 170.1 um (1:2), core 82.89 x 167.94 um
   * - Tile channels
     - 2.16 um (plain, at most 12 um)
   * - Tile rows
     - ``4 x 85.05 + 3 x 2.16`` = 346.68 um, with 5.4 um margins at the west
       and east edges
   * - Spine
     - 110.16 um, the 46.8 um SRAM row with a cell strip of 31.68 um above and
       below it
   * - Die
     - 357.48 x 452.52 um (``2 x 170.1 + 110.16 + 2 x 1.08``, rounded to the
       rows)

The tile keeps the outline on which it was first placed. The routed tile
holds its cells at about 56 to 58% of the core, against the 58% of the
specification (run record *Routed tile and its sign-off*), so the tile's outline is the one that
its utilization target gives.

The top's outline is set by wiring, not by its cells. A first trial on a
69.66 um spine overflowed by 69,793 (run record *Trial placement and route
of the top*). On 80 um the overflow after ten rounds was 7,260, on 90 um
10,222, both across the spine's width at the centre and at the feeder (run
record *Routed top and its sign-off*). On
110.16 um it fell to about 1,700, all at the pins in the die's corners and
along the soft-bit edges, which detailed routing reaches through the edge
margins. With that spine the top's own area is 46,031 um² (die less tiles),
and its cells and SRAMs fill about 39% of it, against the 52% of the
specification. A spine short enough for 52% (about 60 um) cannot carry the
east-west wiring, so the utilization target is not met and stays open with
this figure. The tile channels were narrowed from 11.88 to 2.16 um, since
nothing runs in them, which brings the top's own area down by 10,200 um².

Outline at the die-area goal
----------------------------

The specification holds the top's outline to at most 150,860 um², which is
the eight tiles (115,736 um²) and the top's own 18,264 um² of cells and SRAMs
at 52%. The outline of the freeze (161,770 um²) spent 4,900 um² on west and
east margins that held no cells and 35 um of spine height that the
east-west wiring needed only because of where the tiles stood. The outline
below keeps the tile and the SRAM row and changes the order of the tiles, the
grouping of the delay lines, the margins and the strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Outline at the goal
   * - Tile order
     - north row tiles 0 to 3, south row tiles 7 to 4, both from west to east
   * - Delay-line halves
     - west pairs hold the lanes of tiles 0, 1, 6 and 7, east pairs those of
       tiles 2, 3, 4 and 5
   * - Tile channels
     - 3.186 um (59 sites, plain)
   * - West and east margins
     - 1.08 um, plain
   * - Edge strips
     - 1.62 um at the north and south edges, three rows of port buffers and a
       0.54 um gap to the tiles
   * - Spine
     - 85.05 um, the 46.8 um SRAM row with a cell strip of 19.1 um above and
       below it
   * - SRAM row
     - pin channels of 11.948 um, the west and east pairs 28.04 um apart at
       the centre, 4.97 and 4.87 um from the west and east edges
   * - Die
     - ``4 x 85.05 + 3 x 3.186 + 2 x 1.08`` = 351.918 um wide and
       ``2 x 170.1 + 85.05 + 2 x 1.62`` = 428.49 um tall, 150,793 um²
   * - Top's own area
     - 35,057 um², 52.1% at 18,264 um² of cells and SRAMs

Tile order
~~~~~~~~~~

Tile t's window reads the pair partials of tiles t-2 to t+2, and the window
wraps across words between tiles 7 and 0. With the tiles in lane order around
the spine every neighbour at distance 1 stands in its own column or the next,
the wrap included, which now joins the two tiles of the west column. Four of
the eight neighbours at distance 2 stand two columns apart (0 and 2, 1 and 3,
4 and 6, 5 and 7). In the order of the freeze (south row 4 to 7 from west to
east) tiles 3 and 4, and tiles 7 and 0, stood at opposite corners. The delay
lines follow the columns, so each half is read by the four tiles on its side
and no read lane crosses the centre.

The order changes only the combiner's nets at a cut. The least number of them
that any placement of its capture, group, quad and total registers can leave
at a cut, with the pair inputs and totals fixed at their tiles, is computed
from ``cpr_combiner.sv`` as a minimum cut:

.. list-table::
   :header-rows: 1

   * - Cut
     - Order of the freeze
     - Lane order
   * - Columns 0 and 1
     - 246
     - 211
   * - Centre
     - 422
     - 334
   * - Columns 2 and 3
     - 246
     - 211

The other nets at a cut do not depend on the order. At the three cuts they
are 512, 256 and 256 feeder lanes, 256, 0 and 256 delay-line read lanes, and
128, 256 and 384 tile output lanes going east, with the settings bus and
control.

Cut counts
~~~~~~~~~~

The table counts the nets whose global route crosses each cut between tile
columns (``flow/spine_report.py``), with the spine's horizontal tracks after
the router's 25% adjustment (M2 and M4 beside the SRAM row, M6 over it).

.. list-table::
   :header-rows: 1

   * - Cut
     - Freeze outline, routed run of aaa402f (110.16 um spine, 3,601 tracks)
     - Goal outline, trial route of the placed top (85.05 um spine, 2,391 tracks)
   * - Columns 0 and 1
     - 1,428 (40%)
     - 1,355 (57%)
   * - Left of the centre
     - 1,462 (41%)
     - 1,329 (56%)
   * - Centre
     - 1,682 (47%)
     - 1,140 (48%)
   * - Columns 2 and 3
     - 1,449 (40%)
     - 1,298 (54%)

The freeze outline's figures include the clock tree and about 2,800 hold
buffers, and the goal outline's are from placement, so the two columns are
not at the same stage.

Centre of the SRAM row
~~~~~~~~~~~~~~~~~~~~~~

Over an SRAM only M6 runs east and west, and the pin channels carry the
SRAMs' own pins. On the 85.05 um spine with the SRAM row closed up at the
centre, the global route left most of its overflow within 10 um of the two
inner pin channels, where the combiner, the unwrap and the core control
cross between the north and south strips (run record *Top on the outline
of the area goal*, run ``top_d``, 859 overflow). The row's spare width is
therefore put between its west and east halves as a gap, which gives the
centre's logic every horizontal and vertical layer across the whole spine
(run ``top_e``, a 40 um gap with 9.5 um pin channels, 278 overflow at the
same stage). Each pin channel's mouth carries about 512 nets, so the
channels were then widened to the 12 um bound and the gap narrowed to 28
um, which keeps the row inside the die (``top_h``, 168). The odd SRAM's
place rounds up to the site grid, so the flow asks for 11.9 um and gets
11.948 um.

Edge strips and the pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a tile the top has only M7, and no cell site. Each soft-bit net of the
freeze ran 170 um of M7 from its pin to its stage in the spine, driven by the
port's own driver (BUFx4 in the sign-off's port model), which gave 282 ps of
wire delay at SS and up to 0.9 ns of slew at the far end. The edge strips
give every north and south pin a buffer straight beside it, so that the
port sees a few fF and a sized cell drives the long wire. Each soft_in pin
gets a BUFx6f, whose output runs 170 um of M7 down to stage 1 in the north
spine strip. Each soft_out pin is driven by its output buffer, whose input
comes down 170 um of M7 from stage 2 in the south spine strip. The APB,
reset and scan pins at the south-west corner get their buffers in the south
strip in the same way. The strips hold port buffers only. Every other cell
is moved into the spine after global placement, and the strips are blocked
during global placement, which would otherwise draw the register file's
logic toward the APB pins. Each soft_in wire ends on a
BUFx2 beside its stage-1 flop, placed so that its input pin lies on the
x of the port buffer's output pin (in the nearest row with room). The
columns beside and between the tiles of each row (the 1.15 um west margin,
the three 3.08 to 3.22 um channels and the 1.04 um east margin) carry routing
obstructions on M2 to M6 from the global route on, so that every wire across
a tile row takes M7 and the router cannot send a wire down a column and
along a strip. A region adjustment alone closed only the columns' inner
global-route cells, and on the routed top of e3d7162 wires still ran 173 um
of M3 down a channel and the west margin, at 6.5 to 7 kOhm (run record *Top
on the outline of the area goal*, Wires in the margins and channels). The repair after the tree and at global
route keeps off the port nets and the 170 um wires, so that hold delay goes
on the short net into the flop. Each strip holds one pair of M6 straps
(at 0.513 and 427.113 um), which connect its rails to the M7 mesh. No clock
runs in the strips.

On the routed top of 8772182 44 pins exceeded 0.32 ns at SS, the worst
(0.55 ns) at the far end of a strip wire driven by a BUFx3 at 63 fF, setup
on the soft_out ports missed by 21.2 ps on one port, and the north stage
missed hold on the soft_in paths by up to 33.4 ps at SS, because its clock
comes up to 80 ps after the registers' mean. The routed repair ECO sizes the
drivers of such wires up to BUFx12f and adds hold buffers on the short nets
into the flops. On the routed top of 1f4e366, 8 pins exceed 0.32 ns (the
worst 0.47 ns at ``wire15508/A`` and 0.45 ns at the soft_in landing buffer
``soft_landing_332``, both behind BUFx12f or larger), the soft_out ports
meet setup, and 4 soft_in paths still miss hold at SS by up to 24.6 ps (run
record *Top on the outline of the area goal*, Routed repair ECO). The wire
delays of the routed path were not extracted separately.

Power grid and IR drop
======================

Tiles route on M1 to M6 and the top on M1 to M7. The top's grid is a mesh on
M8 and M9, with M7 straps down to the tiles' M6 straps and M5 straps onto the
SRAMs' M4 rails. The supply enters from bumps at most 50 um apart on each rail,
each given to sign-off as a feed point over its pad on M9.

The static IR-drop limit is 3% per rail, and the drops of the two levels add.
It is shared as 0.5% in the tile and 2.5% in the top (3.5 mV and 17.5 mV of the
0.7 V supply), because the top's mesh carries the current of the whole block
(about 1.5 W/mm², or about 150 mW over the die, of which the eight SRAMs take
40 mW at 5 mW each), while a tile's grid carries only its own current over at
most 130 um.

In the spine, the cells' M1 and M2 rails reach the M5 straps every 2.7 um,
as in the tile. At 5.4 um the routed top of e3d7162 dropped 2.67% on VDD,
18.7 mV at (48.0, 218.4) um, in the pin channel between the two west SRAMs.
The SRAM grid's halo leaves that channel one M5 pair in its 7.95 um of rows,
where the SRAM inputs' hold buffers and the read data flops sit densest.
The flow's own drop analysis after placement read 7.8 mV at 5.4 um and
4.2 mV at 2.7 um, and the routed top of 8772182 dropped 1.57% on VDD at
sign-off (run record *Top on the outline of the area goal*, Power grid of
the spine).

Clocking and timing
===================

Clock plan
----------

``clk`` enters on the west edge at the spine. The top's tree runs along the
spine and reaches the eight tile clock pins, the top's registers and the SRAM
clock pins, which hang on the register tree. The top's tree balances each tile
pin against the tile's own insertion delay, which the tile's timing model
gives, so that tile registers and top registers see the edge together.

The ``en`` and core reset registers sit side by side at the spine centre
and share one clock net. ``en`` registers ``sym_in_valid``, so it must see
the edge with the other port registers, within the port skew that sign-off
allows (5% of the period of the registers' mean). The flow clocks both about
20 ps before that mean at SS, because the early side of the window leaves the
most of the period for the OR into the tiles' root clock gates, which see the
edge early by the tiles' own insertion delay. After the tree, the clock-tree
nets within 150 um of the register that arrive before the target are read,
and the six nearest the target are tried directly (when within 30 um) and
through chains of one to three buffers, the first beside the net's driver.
The one whose arrival comes nearest the target is kept. The tree builder had
given ``en`` a leaf 100 ps after the mean, and on the outline at the
die-area goal the leaves near the centre came 46 ps after it.

``apb_pclk`` enters in the south-west corner and clocks only the bus side of
the register file and the APB scan chain.

After the tree, every sink more than 40 um from the driver of its clock
net gets a buffer beside it, shared by at most twelve sinks within 25 um of
each other, because the tree builder's leaves reached sinks up to 120 um
away, the worst clock slews of the routed top of e3d7162. Then the port
registers are balanced against the registers' mean arrival, in rounds read
at SS and FF with placement parasitics. Early ones get a chain of delay
buffers beside them, and late ones a buffer of their own fed from the leaf
net of the same branch within 60 um whose arrival covers the lateness, in
groups of at most twelve. Feeds are leaves only, because the added buffers on
the upper nets of the tree loaded them and made every register below them later
(trial records in *Top on the outline of the area goal*, Port register
clocks).

Each clock gate of the top is cloned by tile column before the tree is
built. A gate's sinks are sorted into the four columns (bounded by the
middles of the channels), the original keeps the column with the most sinks,
and each other column gets a clone of the gate at the middle of its own
sinks, with the same clock, enable and test enable. So no gated branch spans
more than one column, about 88 um, and the tree builder balances branches of
one column's size. In the routed run of 343f65c the combiner's capture gate
alone clocked its flops along the whole spine. The clones add fanout to the
enable (``en`` or the core reset), which the enable's buffer tree carries.

Flops and clock buffers use LVT. SLVT is at most 32% of the cells.

The top's last fixes are made on the routed database by ``make top-final``,
between the metal fill and the final report, in two scripts. The first is a
repair ECO (``flow/cpr_top/eco_repair.tcl``), timed at SS alone on the filled
database's extraction. It makes these changes in turn:

* Leaf clock buffers that stand more than 20 um from their sinks' median,
  with a sink over 66 ps of slew at SS, move to that median.
* The buffer driving each net with a pin over 300 ps of slew at SS grows to
  BUFx12f (BUFx16f if it is that size already).
* Buffers below BUFx6f that drive over 30 fF into a tile pin grow to BUFx12f,
  and the en register's clock buffer grows to BUFx6f, for flat timing into
  the tiles.
* The resizer repairs setup and hold, hold with 12 ps of margin, since
  sign-off times TT and FF separately.

Only these cells move and the rest stay locked. Their nets, with every scan
enable net, are routed again by an incremental global and detailed route.

The second script makes threshold-voltage swaps (``flow/cpr_top/eco.tcl``) on
a new extraction. The kit's LVT, RVT and SLVT flavours of a cell share
footprint, pins and obstructions, so a swap leaves every wire in place. Timed
at SS, FF and TT, the stage moves clock-tree buffers above port registers
that sit more than 38 ps from the registers' mean to RVT (early) or SLVT
(late), the en register's own clock excepted. It slows one cell a pass on
each path with under 2 ps of hold where setup keeps 25 ps, and speeds one
cell a pass on each path with under 5 ps of setup where hold keeps 12 ps,
with SLVT held under 30% of the top's cells. The data rounds aim above zero
because, with three corners in one session, the SDC counts the port budgets
from the register nearest the mean at all corners at once, which came 2.7 ps
earlier at SS than sign-off's on the routed top of 06eef44. A clock gate
enable with no data cell left to swap steps the buffer that drives the
gate's clock pin alone to a slower flavour, while the enable gains, hold
holds and no more port registers stand over the bound (the feeder's
column-2 gate, whose enable comes 215 um from the west edge). The repair
and the hold pass end in a database of their own (``6_1_routed_eco.odb``),
and the swaps start from it, so that a change to the swaps alone reruns only
them and the final report. Extraction, the repair, the clock round and the data rounds
each run in a separate OpenROAD process, because extraction drops the
router's patches from the database it runs on. The port delays count from a
reference register that the SDC picks, when it is read, from the arrivals on
the parasitics already loaded, so every round reads the SPEF before the SDC.

Skew budget
-----------

Clock skew in the core domain is at most 100 ps across the hierarchy. It is
shared as 40 ps inside a tile and 60 ps for the top's tree, which includes the
error of the balance at the tile pins. The top's share is the larger because
its tree spans the 352 um die and the SRAM clock pins. The routed tile misses
its share. Its root clock gates sit beside the ``en`` pin, so their branches
spread over 61.3 ps at SS (run record *Routed tile and its sign-off*).

The top's tree cannot be balanced to this budget on the clock stage's
estimates. On the routed top of 83055ec, whose tree the route did not
change, the arrivals of its 591 leaves moved between the estimate after
placement and the extraction by -74.0 ps on average with 21.3 ps of spread
(one sigma), and by -18.2 ps with 22.3 ps on the global route's parasitics,
against the top's 60 ps share. The balance therefore belongs on the
extracted wires, in passes that each route their changes and extract again,
ahead of the repair ECOs: a probe of two
such passes (runs/probes/clock_balance.tcl) read 83.4 ps at SS and 46.1 ps
of port skew (run record *Top on the outline of the area goal*, section
Clock balance on the routed top). The flow does not run it yet.

Budgets at the boundaries
-------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``sym_in_data``, ``sym_in_valid``
     - input delay 425 ps (the equalizer abuts the block)
   * - ``sym_out_data``, ``sym_out_valid``
     - output delay 375 ps
   * - ``soft_in_*``, ``soft_out_*``
     - 470 ps in and 470 ps out, a buffer in the edge strip at each pin and
       about 180 um of M7 from it to its stage in the spine
   * - APB
     - 4 ns each way
   * - Tile ports other than ``en``
     - registered on both sides, half the period (470 ps) on each side
   * - ``en`` to the tile pin
     - 30% of the period (282 ps) from the ``en`` flop, the tile keeping 659 ps
       for its root clock gates, their enable setup and the uncertainty

Setup is signed at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty,
and hold at SS and FF with 8 ps.

Critical paths
--------------

The enable path runs from one ``en`` register at the spine centre, ORed with
the registered core reset, through a buffered tree to the eight tile pins, to
about sixteen root-level clock gates in each tile. In the same cycle it
reaches the chip enables of the eight SRAMs and the top's clock gates. The
tile does not register ``en``.

The window totals and seeds fan out to 32 lanes. They are registered at the
spine output and at the tile input, so each crossing has one full cycle.

The quarter-turn loop has its inputs registered in the spine first. It is a
10-bit subtraction, a rounding and a 2-bit addition, about 200 ps at SS.

The SRAM read data is captured at the channel mouth. Every SRAM input gets
50 ps of hold margin, with the hold buffers placed once per write bit. The
SDC of both modes gives the SRAM clock pins 58 ps of hold uncertainty, the
core's 8 ps plus that margin, so the margin counts at the SRAM inputs alone.
It gives them the core's 28 ps of setup uncertainty as well, because a pin's
uncertainty takes the place of its clock's for both checks.

Scan
====

Every register is a scan flop, SDFHx1, which has only an inverting output
(QN), so the data inverts at every flop of a chain. When you shift a pattern
through a chain of ``N`` flops, it comes out after ``N`` shift cycles, inverted
when ``N`` is odd. Clock gates are ICGx1 with SE tied to ``scan_mode``, so that every gate
passes the clock during shift.

Each tile has two chains. The top has two core chains and one chain of
``apb_pclk`` registers, and no chain mixes clocks. The top's scan ports are
``scan_in[18:0]`` and ``scan_out[18:0]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
     - Clock
   * - ``2t`` and ``2t+1`` (t = 0 to 7)
     - the two chains of tile ``t``
     - ``clk``
   * - 16, 17
     - top core chains
     - ``clk``
   * - 18
     - top APB chain
     - ``apb_pclk``

In the ``shift`` mode, ``scan_en`` and ``scan_mode`` are 1, ``clk`` runs at
200 MHz and ``apb_pclk`` at 100 MHz. With ``scan_mode`` held at 1 in an SDC,
the timer takes the ICG's conditional fall arc in place of its default arc,
and no rising edge passes a gate. The top's shift SDC therefore leaves
``scan_mode`` free and times it as data at the clock gates. The tile's holds
it at 1, because the tile's ``scan_mode`` port drives its gates without a
buffer. The flow's own timing sessions then leave the tile's registers behind
the gates untimed in shift; sign-off's timing of the tile's shift mode passes
the clock through the gates and times them. The functional mode of both
levels times every SI pin (setup at 941 ps, and hold).

Sine and cosine tables
======================

The tables list ``TC[g]`` and ``TS[g]`` for ``g`` = 0 to 512. The row gives
the first index of a row of 16, and the column gives its offset.

Cosine ``TC[g]``, clamped to 127:

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
  g   +0   +1   +2   +3   +4   +5   +6   +7   +8   +9  +10  +11  +12  +13  +14  +15
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
  0  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127
 16  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127
 32  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127
 48  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127
 64  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127
 80  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127  127
 96  127  127  127  127  126  126  126  126  126  126  126  126  126  126  126  126
112  126  126  126  126  126  126  126  126  126  126  126  126  126  126  126  126
128  126  126  125  125  125  125  125  125  125  125  125  125  125  125  125  125
144  125  125  125  125  125  125  125  125  125  124  124  124  124  124  124  124
160  124  124  124  124  124  124  124  124  124  124  124  124  124  124  123  123
176  123  123  123  123  123  123  123  123  123  123  123  123  123  123  123  123
192  122  122  122  122  122  122  122  122  122  122  122  122  122  122  122  122
208  122  121  121  121  121  121  121  121  121  121  121  121  121  121  121  121
224  121  120  120  120  120  120  120  120  120  120  120  120  120  120  120  119
240  119  119  119  119  119  119  119  119  119  119  119  119  119  118  118  118
256  118  118  118  118  118  118  118  118  118  118  117  117  117  117  117  117
272  117  117  117  117  117  117  117  116  116  116  116  116  116  116  116  116
288  116  116  116  115  115  115  115  115  115  115  115  115  115  115  115  114
304  114  114  114  114  114  114  114  114  114  114  113  113  113  113  113  113
320  113  113  113  113  113  112  112  112  112  112  112  112  112  112  112  111
336  111  111  111  111  111  111  111  111  111  110  110  110  110  110  110  110
352  110  110  110  109  109  109  109  109  109  109  109  109  109  108  108  108
368  108  108  108  108  108  108  108  107  107  107  107  107  107  107  107  107
384  106  106  106  106  106  106  106  106  106  105  105  105  105  105  105  105
400  105  105  104  104  104  104  104  104  104  104  104  103  103  103  103  103
416  103  103  103  102  102  102  102  102  102  102  102  102  101  101  101  101
432  101  101  101  101  100  100  100  100  100  100  100  100   99   99   99   99
448   99   99   99   99   98   98   98   98   98   98   98   98   97   97   97   97
464   97   97   97   97   96   96   96   96   96   96   96   95   95   95   95   95
480   95   95   95   94   94   94   94   94   94   94   94   93   93   93   93   93
496   93   93   92   92   92   92   92   92   92   91   91   91   91   91   91   91
512   91                                                                           
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Sine ``TS[g]``:

===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===
  g  +0  +1  +2  +3  +4  +5  +6  +7  +8  +9  +10  +11  +12  +13  +14  +15
===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===
  0   0   0   0   1   1   1   1   1   2   2    2    2    2    3    3    3
 16   3   3   4   4   4   4   4   5   5   5    5    5    5    6    6    6
 32   6   6   7   7   7   7   7   8   8   8    8    8    9    9    9    9
 48   9  10  10  10  10  10  11  11  11  11   11   12   12   12   12   12
 64  13  13  13  13  13  14  14  14  14  14   14   15   15   15   15   15
 80  16  16  16  16  16  17  17  17  17  17   18   18   18   18   18   19
 96  19  19  19  19  20  20  20  20  20  21   21   21   21   21   21   22
112  22  22  22  22  23  23  23  23  23  24   24   24   24   24   25   25
128  25  25  25  26  26  26  26  26  27  27   27   27   27   27   28   28
144  28  28  28  29  29  29  29  29  30  30   30   30   30   31   31   31
160  31  31  31  32  32  32  32  32  33  33   33   33   33   34   34   34
176  34  34  35  35  35  35  35  35  36  36   36   36   36   37   37   37
192  37  37  38  38  38  38  38  38  39  39   39   39   39   40   40   40
208  40  40  41  41  41  41  41  41  42  42   42   42   42   43   43   43
224  43  43  43  44  44  44  44  44  45  45   45   45   45   46   46   46
240  46  46  46  47  47  47  47  47  48  48   48   48   48   48   49   49
256  49  49  49  50  50  50  50  50  50  51   51   51   51   51   52   52
272  52  52  52  52  53  53  53  53  53  53   54   54   54   54   54   55
288  55  55  55  55  55  56  56  56  56  56   56   57   57   57   57   57
304  58  58  58  58  58  58  59  59  59  59   59   59   60   60   60   60
320  60  61  61  61  61  61  61  62  62  62   62   62   62   63   63   63
336  63  63  63  64  64  64  64  64  64  65   65   65   65   65   65   66
352  66  66  66  66  66  67  67  67  67  67   67   68   68   68   68   68
368  68  69  69  69  69  69  69  70  70  70   70   70   70   71   71   71
384  71  71  71  72  72  72  72  72  72  73   73   73   73   73   73   74
400  74  74  74  74  74  75  75  75  75  75   75   75   76   76   76   76
416  76  76  77  77  77  77  77  77  78  78   78   78   78   78   78   79
432  79  79  79  79  79  80  80  80  80  80   80   80   81   81   81   81
448  81  81  82  82  82  82  82  82  82  83   83   83   83   83   83   83
464  84  84  84  84  84  84  84  85  85  85   85   85   85   86   86   86
480  86  86  86  86  87  87  87  87  87  87   87   88   88   88   88   88
496  88  88  89  89  89  89  89  89  89  90   90   90   90   90   90   90
512  91                                                                  
===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===
