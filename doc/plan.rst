=========================
Sutlej-MDR specification
=========================

Design
======

Sutlej-MDR builds the noise-weighted reference image of one camera tap of a
wafer inspection image processor. An aligner delivers, for each pixel
position, the registered 12-bit samples of four neighbouring dies. For each
die the block estimates the local noise from a gradient, a leaky column
average of mean and variance and a five-column box sum, and weights the die by
the reciprocal of that noise. It returns the weighted mean (12.4) and the
weighted residual variance (20.4, saturating) of the four samples. The defect
comparator downstream subtracts the mean from the die under test and
thresholds the difference against the variance.

The block is one flat ASAP7 hard macro (top module ``sutlej_mdr``) on a single
clock ``clk`` of 1.35 GHz, timed at SS (0.63 V, 100 C). It contains 12
single-port SRAM macros and about 71,000 to 76,000 standard cells at
``LANES = 1``. The image processor places 16 copies, one per tap. Ports,
registers, latency and reset behaviour are specified in the Sutlej-MDR
interface document.

Data enter as AXI4-Stream beats of two pixel positions (lanes) by four dies.
Configuration travels in-band as packets of beats with ``s_axis_tuser`` high.
The data flow is:

1. The input stage registers the stream, separates configuration beats from
   pixel beats, counts columns against the configured width and copies the
   configuration into its line-configuration register at column 0.
2. Four noise estimators, one per die and each ``LANES`` lanes wide, form
   the gradient, update the column state in their SRAMs and produce the
   scaled noise ``N25`` of each position.
3. Four weight units per lane turn ``N25`` into an unsigned float weight with
   an 11-bit significand.
4. Per lane, a combiner scales the four weights to a common exponent, forms
   the weighted sum and its normalizing reciprocal and gives the mean. The
   residual unit forms the weighted squared deviation and scales it by the same
   reciprocal.
5. The output stage registers the result and holds it in a skid FIFO in
   front of ``m_axis``, with two entries at ``LANES = 1`` and four at
   ``LANES = 2``.

One position per lane is taken in each cycle, sustained, at a fixed latency. A
low ``m_axis_tready`` stalls the whole pipeline.

Lane count
----------

The parameter ``LANES`` sets the number of positions that the datapath
handles per cycle. The block is built with ``LANES = 1``, the top's default.
The input stage then takes a beat every other cycle and passes its two
positions to a one-lane datapath, one per cycle, and the output stage packs
two results into one output beat. The ports are the same at both settings,
and each lane carries one position per cycle. The bench run ``workload``
measures 1.0000 positions per lane and cycle.

The lane count was chosen after the first full-size synthesis (run record
First full-size synthesis and the choice of LANES).

=======  ==========  ==========
LANES    cells       registers
=======  ==========  ==========
2        118,358     18,371
1        67,571      11,569
=======  ==========  ==========

The planned size was about 80,000 cells, and sign-off can run about 110,000
synthesized cells on one level. Two lanes exceed both, and one lane is the
nearer to the plan. After the fixes of the long paths found in that run, the
one-lane block synthesizes to about 71,000 to 76,000 cells. ``LANES = 2``
remains supported and is simulated with ``tests/bench/run_bench.py --lanes 2``,
which passes all twelve bench runs.

Arithmetic
==========

The project's reference model (``model/mdr_model.py``) defines the results bit
for bit, and the RTL must match it. All quantities are unsigned fixed point
unless marked signed. A format i.f has i integer and f fraction bits.

Rounding
--------

All rounding points round to nearest with ties to even (RNE). RNE_f(v)
rounds v to a multiple of 2^-f. For a value V held as an integer with F
fraction bits and rounded to f bits, let s = F - f, q = V >> s (arithmetic
shift), r = V mod 2^s and h = 2^(s-1). The result is q + 1 when r > h, or when
r = h and q is odd, and q otherwise. The rule also holds for negative V. The
model implements it as ``rne_shift`` and the rounded quotient as
``rne_divide``.

Gradient
--------

For die d, column c and line y, with x = x_d(c, y):

* The horizontal term is h = \|x(c) - x(c-1)\| for c >= 1 and 0 at column 0.
  The left neighbour of lane 0 is lane 1 of the previous beat of the line.
* The vertical term is v_t = \|x(c, y) - x(c, y-1)\|, read from the die's
  line memory, and 0 on a restart line.
* The gradient is grad = h + v_t, at most 8190 (13 bits).

A restart line is the first line after reset, the first line whose width
differs from that of the previous line, and the first line after a resync.

Column state
------------

Each column holds 60 bits per die: the mean m (12.5, 17 bits), the central
variance v (23.4, 27 bits) and the mean gradient g (13.3, 16 bits). The stored
word of a column is {g, v, m}, with m at bits [16:0], v at [43:17] and g at
[59:44]. The update uses k, the leak of the line, with alpha = 2^-k.

On a restart line the state starts from the pixel itself: m' = x, v' = 0 and
g' = grad. Otherwise, with (m, v, g) as written by the previous line:

====================================  ==========================================
quantity                              definition
====================================  ==========================================
dx (signed, 5 fraction bits)          x - m
m'                                    RNE_5(m + dx * 2^-k)
t (exact)                             v + dx^2 * 2^-k
v'                                    RNE_4(t * (1 - 2^-k))
g'                                    RNE_3(g + (grad - g) * 2^-k)
m2' (24.10, 34 bits, exact)           m'^2
====================================  ==========================================

The results stay in range (m' <= 4095, v' < 2^23 and g' <= 8190) and need
no saturation.

Box sums
--------

For column c of a line of width Wd, the window takes the five columns
j = clamp(c + o, 0, Wd - 1) for o = -2 to 2, repeating the edge columns. It
forms B1 = sum of m' (15.5, 20 bits), B2 = sum of m2' (27.10, 37 bits),
BV = sum of v' (26.4, 30 bits) and BG = sum of g' (16.3, 19 bits). The sums use
the updated state of the current line.

Noise
-----

The noise is formed 25 times larger than its mean value. The common factor of
the weights cancels in both the mean and the residual, and no division is
needed.

* Q = 5 * B2 - B1^2 is exact and not negative (10 fraction bits). It is
  25 times the spread of the five column means.
* A = 5 * BV * 2^6 + Q + 5 * GAIN * BG * 2^3 is an integer in units of 2^-10
  (GAIN * BG has 7 fraction bits).
* N25 = RNE_4(A) + 25 * FLOOR, an integer in units of 2^-4. The floor term is
  added after the rounding and is not rounded.

Because FLOOR is at least 1 (1/16 DN²), N25 >= 25. N25 is below 2^33.

Weight
------

The weight is w = 16 / N25, the reciprocal of the noise in DN², with an 11-bit
significand.

1. Let p be the position of the leading one of N25 (p >= 4).
2. If p >= 15, n16 = RNE(N25 / 2^(p-15)). A result of 2^16 is replaced by
   2^15 with p increased by 1. If p < 15, n16 = N25 * 2^(15-p). In both cases
   n16 lies in [2^15, 2^16).
3. q = RNE(2^26 / n16) lies in [2^10, 2^11] (2^10 for n16 from 65505 up).
   If q = 2^11, then s = 2^10 and
   e = 6 + p. Otherwise s = q and e = 7 + p.
4. The weight is w = s * 2^-e. s has 11 bits with its leading one and e has
   6 bits (at most 40).

Note that 2^26 / n16 cannot be a tie, because 2^27 has no odd factor, so
the reciprocal needs no tie handling. The same holds for the normalizing
reciprocal below.

Combiner
--------

Per lane, over the four dies:

* e_min is the smallest exponent and D_d = e_d - e_min.
* W_d = RNE_16(s_d * 2^-10 * 2^-D_d) in 1.16 (17 bits). W_d is 0 when the
  shifted value rounds to 0, which is always the case for D_d >= 18. The die
  with e_min has W >= 1.
* S = sum of W_d (3.16, 19 bits), with 1 <= S < 8.
* P = sum of W_d * x_d (15.16, 31 bits).
* For the normalizing reciprocal, Si is S as an integer in units of 2^-16 and
  ps is the position of its leading one (16 to 18). n19 = Si * 2^(18 - ps)
  lies in [2^18, 2^19), and r = RNE(2^38 / n19) lies in (2^19, 2^20], so r
  is carried in 21 bits. r = 2^20 for n19 = 2^18 alone, which is the case
  whenever S is exactly 1, 2 or 4 (for example four weights of exactly 1).
  Then 1/S = r * 2^(-4 - ps).
* The mean is Mq = RNE(P * r / 2^(16 + ps)) in 12.4 (16 bits). It cannot exceed
  65520 (4095 in 12.4) and needs no saturation.

Residual
--------

Per lane:

* Dd = 16 * x_d - Mq (signed, units of 2^-4, 18 bits).
* E_d = Dd^2 (units of 2^-8, 32 bits).
* T = sum of W_d * E_d (units of 2^-24, at most 51 bits).
  The RTL forms it as T = 256 * sum(W_d * x_d^2) - 32 * Mq * P + Mq^2 * S,
  which is exactly the same sum, so the weights need not wait for the mean.
* Tq = RNE(T / 2^20) (units of 2^-4).
* Vq = RNE(Tq * r / 2^(4 + ps)) (units of 2^-4), saturated to 2^24 - 1.

The output lane is {Vq[23:0], Mq[15:0]}.

Column-state split
==================

The column state keeps the central variance of x rather than the mean of x².
With a mean of x², the variance is formed as the difference of two large
recursive means, and each recursion has a rounding dead band. When
\|x - m\| * 2^-k is below half an LSB of the stored mean, the stored value stops
moving. The residual error then enters the variance multiplied by about twice
the signal level. At alpha = 1/16 and a FLOOR of 1 DN², a die that reads 4000 on the
first line and 4001 after that keeps a mean 8/2048 short and a mean of x² 7
short, so its variance stays at 24 DN² while a die that always reads 4001 has
0. The two dies are equally quiet, yet their weights end up 25 to 1 apart.
Moving bits between the fields within 60 bits cannot remove this, because the
error grows with the signal level.

The central-variance recursion updates v with the square of the deviation
from the old mean. A dead band of the mean then enters the variance only as
the square of a fraction of a DN, independent of the signal level. The split
of the 60 bits follows from the ranges. The mean needs 12 integer bits, the
variance 23 and the gradient 13, which leaves 12 fraction bits. The variance
keeps 1/16 DN², the resolution of FLOOR, and the gradient 1/8 DN. The mean
takes the other five, because its rounding error enters both dx and the spread
Q of the box sum.

The study ``model/column_study.py`` (about 6 s) compares the two forms of the
column state against the exact recursion, on nine flat fields, the
4000-then-4001 case, two edges and a pattern of lines and spaces. The mean-of-x²
form uses the split 12.11/24.0/13.0 and the central form the built split
12.5/23.4/13.3. The figures are errors of 25 times the variance, in DN².
Clamped counts the flat positions where 5 * B2 - B1^2 is negative.

====  ==========  ==========  =========  ==========  ==========  ==============
leak  x² means                           central variance
----  ---------------------------------  --------------------------------------
k     flat RMS    flat worst  clamped    flat RMS    flat worst  structure RMS
====  ==========  ==========  =========  ==========  ==========  ==============
1     9.82        61.1        10.6%      0.755       5.98        90.3
2     47.76       170.4       2.5%       1.220       7.64        147.4
3     69.51       315.7       3.9%       1.967       9.53        161.5
4     34.90       331.4       8.5%       1.636       12.07       240.9
5     32.74       300.0       9.0%       3.008       13.29       520.2
====  ==========  ==========  =========  ==========  ==========  ==============

The error on structure is negligible against the term itself, which is about
1e7 DN² there. The dead bands below are the largest stuck errors for a
constant input.

====  ===========  =========  ======  ==========  ===========  ======
leak  x² means                        central variance
----  ------------------------------  -------------------------------
k     m (DN)       x² (DN²)   g (DN)  m (DN)      v (DN²)      g (DN)
====  ===========  =========  ======  ==========  ===========  ======
1     0            0          0       0           0            0
2     0.00098      2          2       0.0625      0.125        0.25
3     0.00195      4          4       0.125       0.25         0.5
4     0.00391      8          8       0.25        0.5          1.0
5     0.00781      16         16      0.5         1.1875       2.0
====  ===========  =========  ======  ==========  ===========  ======

Six other splits of the 12 fraction bits were tried (4/5/3, 4/4/4, 5/3/4,
5/5/2, 6/4/2 and 6/3/3 for m/v/g). None is clearly better, and the built 5/4/3
has the lowest flat-field error of the noise term 25 * (var + mean g), 2.10 DN²
RMS at leak 4.

The central form keeps the dead bands small but does not remove them. In the
case above, with the reset gain and floor, the weight of the die that read
4000 on its first line ends at 1.000, 0.727, 0.727, 0.842 and 1.000 times that
of the die always at 4001, for leak 1 to 5. With the mean of x² it was about
1/25. This is the remaining error, and it comes from the stuck v and g of the
dead bands above.

Units and pipeline
==================

Units
-----

=======================  ===========  ===========  ==============================================================
module                   LANES = 1    LANES = 2    function
=======================  ===========  ===========  ==============================================================
``sutlej_mdr``           1            1            top level, instances and wiring only
``mdr_reset_tree``       1            1            registers ``rst_n`` and drives the per-unit reset copies
``mdr_input_stage``      1            1            input registers, beat decode, column count, resync, line-configuration register, ``s_axis_tready``
``mdr_config_parser``    1            1            packet decode, staging and shadow registers
``mdr_noise_estimator``  4            4            one per die, gradient, column state, window and ``N25``
``mdr_gradient``         4            4            line memory, horizontal and vertical terms
``mdr_column_sums``      4            4            column-state memory schedule and leak update
``mdr_box_window``       4            4            five-column window and box sums
``mdr_noise_calc``       4            4            Q, A and ``N25``
``mdr_lane_back``        1            2            one per lane, the back end of the lane
``mdr_weight_unit``      4            8            one per die and lane, ``N25`` to (s, e)
``mdr_combiner``         1            2            W, S, P, the sum of W x², r and Mq
``mdr_residual``         1            2            T, Tq and Vq
``mdr_recip``            5            10           one per weight unit and combiner
``mdr_output_stage``     1            1            output register, skid FIFO and the next state of ``advance``
``mdr_sram_256x128``     8            8            column-state macro, read hold register, scan-safe enables
``mdr_sram_256x64``      4            4            line-memory macro, read hold register, scan-safe enables
``mdr_clock_gate``       per group    per group    kit ICG with its test enable on ``scan_en``
=======================  ===========  ===========  ==============================================================

Pipeline stages
---------------

All stages advance together on the registered enable ``advance``. A bubble is
an invalid beat, and a stall (``advance`` low) freezes all stages. The
five-column window shifts only on valid positions and waits for the right
neighbours of its centre column. At the counted last beat of a line the
window emits the last columns by itself. The samples, the line-end mark and
the valid bit travel through the window with the columns, so the stages
behind the window follow the window's valid, and the output has no bubble at
a line change. The estimators and the lane back ends have fixed depths.

The latency is counted from the accept of an input beat to the first cycle in
which its output beat is valid, with a back-to-back stream and
``m_axis_tready`` high. The bench measures it in every run.

==============================================  ===========  ===========
part                                            LANES = 1    LANES = 2
==============================================  ===========  ===========
input stage                                     2            2
second position of the beat                     1            0
noise estimator                                 12           12
window wait for the right neighbours            2            1
lane back end                                   23           23
output stage                                    2            2
latency                                         42           40
limit                                           48           48
==============================================  ===========  ===========

At ``LANES = 1`` an output beat is complete when its second position (column
2b + 1) leaves the back end. That position leaves the input stage one cycle
after the first, and its window needs columns 2b + 2 and 2b + 3, which arrive
in the next two cycles. At ``LANES = 2`` the window waits one cycle for the
next beat. The built block keeps six cycles under the limit for wire stages
between the macros and the combiners and for splitting a long path found in
placement. The limit itself cannot move, because the comparator's test-die
delay line is sized for it.

The stages of a noise estimator, counted from the registered outputs of the
input stage, are listed below.

=====  ===========================================================================
stage  content
=====  ===========================================================================
1      beat registered, column-state and line-memory reads issued
2      macro outputs, horizontal gradient term
3      column word selected, line-memory word, leak selects
4      gradient, dx and \|dx\|, leak bases of v and g
5      m' and g', partial products of dx²
6      dx² * 2^-k terms of the variance, partial products of m'²
7      leaked variance before rounding, m'²
8      v' rounded, updated column state
wait   window history, one register per position waited for
9      box sums, with 5 * B2 and 5 * BV in carry-save form
10     adders of 5 * B2 and 5 * BV, partial products of B1² and GAIN * BG
11     Q and the sum of the other terms of A
12     N25 with the floor, rounded
=====  ===========================================================================

The lane back end has 23 stages.

=============  =======  ==================================================================
unit           stages   content
=============  =======  ==================================================================
weight unit    1        leading one of N25 and normalizing shift
               2 to 5   rounding to n16, then the weight reciprocal (seed, interpolation, remainder tree, last bit)
combiner       1        common exponent
               2        scaled weights W_d
               3        S, partial products of W * x
               4        adders of W * x
               5        P, partial products of W * x²
               6        adders of W * x²
               7        sum of W * x²
               3 to 10  normalizing reciprocal, 8 stages
               11       partial products of P * r
               12       mean adder and rounding of Mq
residual       1        partial products of Mq * S - 32 * P
               2        its adder
               3        partial products of T
               4        adder of T, rounding of Tq
               5        partial products of Tq * r
               6        adder, rounding and saturation of Vq
=============  =======  ==================================================================

Each stage holds at most one multiplier partial-product tree or one
carry-propagate adder wider than 24 bits, so every wide product is split into
a partial-product and carry-save stage and a final-adder stage.

Reciprocals
-----------

Both reciprocals give the RNE result for every operand in their range. The
weight reciprocal (16-bit operand, 11-bit result) seeds from a 64-entry table
with linear interpolation. The seed is biased so that it is the correctly
rounded value or one below, and a remainder test settles the last bit. It
needs no Newton-Raphson step. The normalizing reciprocal (19-bit operand,
21-bit result) seeds from an interpolated table, takes one Newton-Raphson
step and is settled by the same remainder test. Both are checked over every
operand against the model (``tests/unit/recip_tb.sv``).

Configuration
=============

Configuration beats are decoded by the parser into staging registers and
committed together to the shadow registers when the packet ends. A write whose
value is outside the accepted values of its register never reaches the staging
registers, and an earlier write of the same packet stays staged. A FLOOR of 0
is such a value. Release 1.0 stages it and stores it as 1 (1/16 DN²). At the first
pixel beat of each line the input stage copies the shadow registers into its
line-configuration register. The copy travels with the beats of the line, so
each unit uses the configuration of the line that a beat belongs to, whatever
the shadow registers hold by then. A unit that uses a field at more than one
stage holds the tail of one line and the head of the next at once, so the
fields travel with every beat through those stages (the leak with the column
update) or are loaded once, at the stage where a line's first pair enters the
unit, and carried with the position from there (the gain and the floor, from
the box sums on). The ``config`` bench run changes the leak, gain and floor
between back-to-back lines to show it. It also writes a FLOOR of 0 alone after a
reset, after and before a non-zero FLOOR of the same packet and among writes
that commit, and then every single-bit FLOOR value. The packet format, the registers and the line from
which a packet applies are specified in the Sutlej-MDR interface document.

Flow control
============

The output stage holds a skid FIFO in front of ``m_axis``. Its registered
occupancy is count(t). A push is a valid beat that leaves the last pipeline
stage while advance(t) = 1, and a pop is a cycle with ``m_axis_tvalid`` and
``m_axis_tready`` both high. ``m_axis_tvalid`` is high whenever count is not 0.

``advance`` is a register whose next state is

   advance(t+1) = (count(t) <= 1) and not in reset.

The FIFO depth is the highest count that this rule allows. When
``m_axis_tready`` falls with one beat held, the push of that cycle raises
count to 2, and ``advance``, which is loaded from that count, is still high in
the next cycle. A beat that leaves the pipeline in that cycle raises count to
3. From then on ``advance`` is low until count is back at 1 or below.

At ``LANES = 2`` a back-to-back stream pushes a beat in every advancing
cycle and runs at count = 1, so its count peaks at 3. The FIFO has four
entries, the peak rounded up so that the pointers stay binary. At
``LANES = 1`` a beat is pushed in every other advancing cycle, so no push
follows the one that raises count to 2 before ``advance`` falls, and the
count peaks at 2. The FIFO then has two entries. In either case ``advance``
falls as soon as count rises above 1, so a stall of any length, one cycle
included, adds no latency to the beats accepted after it. The bench asserts
the peak count of each lane count in its stall runs.

The next state of ``advance`` comes from the registered count only and not
combinationally from ``m_axis_tready``, which reaches only the read side of the
FIFO. Each unit registers a copy of ``advance`` from that next state.
The copy drives the unit's clock gates, valid bits and SRAM enables. The
fan-out is thus split at the copies, and the next-state net has a full cycle
to cross the block. ``s_axis_tready`` is a register beside the input pins, loaded
from the next states of the input stage's advance copy and reset copy, and
equal to the advance copy AND NOT the reset copy. It is also held low by a
pending-reset signal that the reset tree forms from ``rst_n`` and its first
two register stages, so no beat is accepted while a reset is on its way. At
``LANES = 1`` it also follows an accept phase that toggles in every advancing
cycle, so that a beat is taken every other advancing cycle.

Reset
=====

``rst_n`` is synchronous and active low. It is registered at the left edge,
passes a second register stage and then loads one reset copy per unit. Each
unit resets its control state with its copy: valid bits, counters, the parser,
the FIFO pointers and sideband bits, the output ``m_axis_tlast``, the
configuration registers, the advance copies and ``s_axis_tready``. Datapath
and delay-line registers have no reset, because the values they hold are
qualified by valid bits.

The enable of each clock gate is the unit's advance copy OR its reset copy.
A synchronous reset then reaches the gated registers even while ``advance`` is
low, for example during a long output stall. No input handshake completes
from the cycle that begins at the edge where ``rst_n`` is first sampled low
until the block leaves reset. The cycle counts of
the reset sequence and the fate of beats in flight are given in the Sutlej-MDR
interface document.

Memories
========

Each die owns two ``fakeram_256x128`` for its column state and one
``fakeram_256x64`` for its previous line, 12 macros in all. Because the kit's
behavioural model ORs a write into the old word, the project simulates each
macro with a project model of the same ports (``clk``, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in``, ``rd_out``). In that model ``rd_out`` is the word
at ``addr_in`` registered at the clock edge when ``ce_in`` is 1 (the old word
in a write cycle), a write replaces the word, and ``rd_out`` is X after a cycle
with ``ce_in`` at 0.

Organization
------------

The column-state pair acts as one 256 by 256-bit memory. Word a holds columns
4a to 4a+3 at 60 bits each, columns 4a and 4a+1 in the first macro at bits
[59:0] and [119:60] and columns 4a+2 and 4a+3 in the second macro in the same
places. The remaining bits are written as 0. Four columns of 60 bits use 240
of the 256 bits, and 256 words of four columns cover the largest width of
1024 pixels.

Word a of the line memory holds the pixels of columns 4a to 4a+3 at bits
[11:0], [23:12], [35:24] and [47:36]. Bits [63:48] are written as 0.

Schedule
--------

A beat carries two columns, so a word serves an even beat (2a) and the odd
beat after it (2a + 1). The estimator issues both reads when the first
position of beat 2a enters it, 3 cycles after that beat is accepted.

============  ===================================  ===============================================
memory        read                                 write
============  ===================================  ===============================================
column state  first position of beat 2a            when the last position of beat 2a + 1 has been updated
line memory   first position of beat 2a            last position of beat 2a + 1
============  ===================================  ===============================================

The line memory's read and write fall on different positions and do not
meet. A column-state write can meet the read of the next word in one cycle.
The write then waits one cycle in a holding register. Reads come at least four
cycles apart at ``LANES = 1`` and two at ``LANES = 2``, so one holding
register is enough and the delayed write always finds a free cycle.

The last position of a quartet leaves the update seven cycles after it
entered the estimator. The write of word a therefore leaves at most 11 cycles
after its read at ``LANES = 1`` (three later positions, seven update stages
and one cycle in the holding register) and at most 9 at ``LANES = 2``. A line
has at least 32 positions (width 32), so the same word is read again at least
32 cycles later at ``LANES = 1`` and 16 at ``LANES = 2``. At least 21 and 7
cycles then separate the write from the next read, and no forwarding is
needed. Stalls freeze both and gaps only widen the distance. A restart line
ignores what it reads. Memory contents are therefore not used before they
have been written under the current width.

SRAM wrapper
------------

Each wrapper keeps the last word read in a hold register and selects it when
no read was issued in the previous cycle. A stall then does not expose X. The
hold register loads on the registered read strobe, not through ``advance`` or
a stage's clock gate, and keeps the word through a stall in the cycle after
the read. ``ce_in`` and ``we_in`` are forced low while ``scan_en`` is high.

At ``LANES = 1`` no stall from the output port can fall in the cycle right
after a column-state read at this pipeline depth, because the output beats,
whose pushes lower ``advance``, leave in the other phase. The bench notes
this. The case is covered by
``tests/unit/estimator_tb.sv``, which stalls the estimator in the cycle after
every memory read at both lane counts, and by the ``LANES = 2`` bench run
``stalls``, which has 21 such stalls.

Clocks, modes and test
======================

There is one clock, ``clk``, and one synchronous reset. The modes are:

=======  ========  ===========  ================================================
mode     period    ``scan_en``  notes
=======  ========  ===========  ================================================
func     740.7 ps  0            functional mode, 22 ps setup and 8 ps hold uncertainty
shift    10 ns     free         scan shift and capture at 100 MHz, ``rst_n`` held inactive
=======  ========  ===========  ================================================

All flip-flops are scan flops. The kit scan flop (``SDFH*``) has only an
inverting output, and the chains invert. The flops are stitched by location
after the first global placement into 16 chains balanced to within one flop,
between ``scan_in[15:0]`` and ``scan_out[15:0]``. In the RTL the scan inputs
are unused and ``scan_out`` is tied to 0. ``scan_en`` has a separate buffer tree.

Each pipeline register group is clocked through ``mdr_clock_gate``, which
instantiates the kit cell ``ICGx1_ASAP7_75t_R`` with ENA the unit's advance
copy OR reset copy and SE on ``scan_en``. The SRAM hold registers, the FIFO and
the flow-control and reset registers run on the free clock.

Synthesis does no retiming, and registers keep their RTL names, so that
equivalence checking pairs them directly. The layout flow times a single
constraint set at the functional period with ``scan_en`` free of case
analysis, so that the timer propagates clocks through the clock gates and the
shift paths get hold repair.

The shift mode is the tester's mode. ``scan_en`` is an input with the 4 ns
input delay of every tester port and no case analysis, so the shift paths,
the transition of ``scan_en`` one cycle before a capture edge and the capture
paths are all timed at 100 MHz. Its buffer tree takes about 1.5 ns at SS from
the pin to the farthest SE pin, which leaves 4.35 ns of the 6 ns after the
input delay (sign-off check ``slack``, shift mode, release run). The functional mode holds ``scan_en`` at 0. The layout flow gives
paths from ``scan_en`` a multicycle of 8 functional cycles (5.9 ns less its
300 ps input delay), so that it never budgets more than the shift-mode check
allows.

The SRAM clock pins are on the register clock tree, each at a target
arrival. The tree is built with them disconnected, so that the builder does
not give them a tree of their own. Each memory then gets a feed buffer
beside an ungated tree buffer, which keeps the long wire off the registers'
leaf nets, and a buffer beside its clock pin, which keeps the edge there
sharp. The tap is picked by query on the memory instances: the tree net
whose arrival, plus the delay of the pair, lands nearest the target at SS.
Each candidate is measured, and a tap that comes early slows the pin
buffer (BUFx16f, BUFx12, BUFx10, BUFx8) before another tap is tried,
because the tree levels near the top edge are further apart than the
window.

The target is a lead on the register mean, the mean of the early and late
arrivals at the register clock pins at SS. Both memory kinds have the same
paths and take the same target.

* Hold at the memory inputs. The macro's typical hold time of 50 ps,
  derated by 10%, is 55 ps at every corner, and the hold uncertainty is
  8 ps. An input driven from a register beside the macro has an FF
  clock-to-output of about 45 ps, so with the memory clocked with the
  registers it misses hold by about 18 ps. The inputs took 693 hold buffers
  on the layout of commit cd51ba3. The insertion delay at FF is 0.6 of that
  at SS, so a lead of 45 ps at SS is about 27 ps at FF and covers the
  18 ps with margin for OCV.
* Write path. A path into the macro has 527 ps at SS with no lead, and the
  lead comes off it. At 75 ps it still has 452 ps, more than the
  read-modify-write logic in the channel takes.
* Read path. The read path from ``rd_out`` has 397 ps with no lead and gains
  the lead, so it sets no upper bound.

The target lead is therefore 60 ps with a tolerance of 15 ps (45 to 75 ps),
and the slew at a memory clock pin is at most 60 ps.
``flow/memory_clock_targets.txt`` holds these figures, the tree stage reads
them, and ``make memory-clocks`` holds each memory's arrival and slew to
them on the clock-tree and final databases.

Port registers sit at the mean clock arrival.

Timing budgets
==============

Stage budget
------------

At SS an RVT scan flop has a clock-to-output delay of about 100 ps (40 ps
clock slew, 3 fF load) and a setup time of about 45 ps. A 5% on-chip variation
derate costs 37 ps of the period. The logic of one stage then has

   740.7 - 100 - 45 - 22 - 37 = 537 ps,

which is five to seven levels of 3:2 compression in LVT. This is the basis of
the rule of one partial-product tree or one wide carry-propagate adder per
stage.

The macros have a typical-only timing model with 218 ps clock-to-output and
50 ps setup and hold, derated by 10% (delays and checks both). A path from ``rd_out`` has
740.7 - 240 - 45 - 22 - 37 = 397 ps, which is enough for the hold-register
multiplexer and the wire to the channel's first register. A path into the
macro has 740.7 - 100 - 55 - 22 - 37 = 527 ps when the macro's clock comes
with the registers' clock; an earlier macro clock takes its lead off that
figure. Figures based on the macro model are estimates.

Port budgets
------------

The input stream faces the adjacent aligner and is given 300 ps (40% of the
period) of external input and output delay. The output stream crosses the tap
to the comparator and is given 370 ps (50%). After 22 ps of uncertainty the
block keeps the time below for its part of each path.

=================  ===============  ==========  ==============================================
ports              external delay   remaining   path inside the block
=================  ===============  ==========  ==============================================
``s_axis_*``       300 ps           418 ps      pin to input register, or ``s_axis_tready`` register to pin
``m_axis_*``       370 ps           348 ps      output register to pin, or ``m_axis_tready`` to the FIFO read side
``rst_n``          300 ps           418 ps      pin to its first register, and to the ``s_axis_tready`` and ``m_axis_tvalid`` registers
=================  ===============  ==========  ==============================================

Each stream port has a register beside its pin. The budgets then hold only
wire, buffers and, for ``m_axis_tready``, the FIFO's read pointer and count
update. A fan-out of ``m_axis_tready`` to the pipeline would not fit into
348 ps, which is why ``advance`` is computed from the registered count.

Floorplan
=========

Outline
-------

The outline is an L. Its bounding rectangle is W by H with W = 1.6 H, and the
top-right notch of 0.4 W by 0.35 H is removed for the aligner's frame-store
macros. The notch gets no rows, cells, wires or vias. The area of the L is

   A_L = W * H - 0.14 W * H = 0.86 W * H = 1.376 H^2.

The outline is set from the first synthesized netlist at 64% starting
utilization, counting standard cells after scan replacement, tap cells and
macros:

   A_L = (A_cells + A_macros) / 0.64,   H = sqrt(A_L / 1.376),   W = 1.6 H.

The macros take A_macros = 8 * 16.72 * 84 + 4 * 16.72 * 42 = 14,045 µm².
The outline is frozen with the RTL.

The RTL was frozen at commit fbe98d8, and the outline with it. The rule
above was applied to the netlist of that RTL (74,768 cells) with a 1.08 µm
margin between the die and the core edge and the tap cells estimated from
the row count, and H was rounded up to two row pitches and W to the site.
The floorplan script now holds these figures as constants, and
``signoff/sutlej_mdr.toml`` bounds the die area by them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan replacement
     - 12,101.9 µm²
   * - tap cells (estimate)
     - 120.4 µm²
   * - die, bounding rectangle W x H
     - (0, 0) to (279.990, 174.960) µm, 48,987 µm²
   * - notch
     - (167.994, 113.670) to (279.990, 174.960) µm, 111.996 x 61.290 µm
   * - core of the L
     - the die less 1.08 µm on every edge, 41,144.8 µm²
   * - utilization over the L at the floorplan
     - 63.8%
   * - band between the memory rows
     - 46.8 µm (from y = 85.08 to 131.88 µm)

Macro placement
---------------

The macro pins are on one long edge. The eight column-state macros stand
upright in one row on the bottom edge, from the left corner, as four mirrored
pairs in die order. In each pair the left macro is mirrored about the vertical
axis, and both pin edges face a shared channel of at least 15 µm. The channel
holds the pair's read-modify-write logic and hold registers and is wide enough
for tap cells. A pair is 2 * 16.72 + 15 = 48.44 µm wide and the row
4 * 48.44 = 193.8 µm.

The four line memories (16.72 by 42 µm) stand on the top edge of the long leg
as two mirrored pairs with the same channel, 96.9 µm together, beside the
input region at the notch's inner edge.

The band between the two macro rows is H - 84 - 42 = H - 126 µm high. It holds
each die's estimator above its pair, the weight units and the clock trunk and
must stay at least 15 µm high. That needs H >= 141 µm, and the floorplan
keeps H >= 145 µm to leave 4 µm for the macro halos. An L of that height has
1.376 * 145^2 = 28,930 µm², so the condition holds whenever the standard cells
take more than 4,470 µm² at 64%. The floorplan check in CI holds the placed
design to it.

The row runs under the short leg by 193.8 - 0.6 W µm. The short leg is
0.65 H high and clears the 84 µm macros for any H above 129 µm. The short leg
holds the combiners, the residual units and the output stage next to the
output pins.

Pins
----

=============================================================  =====  ==========================================
ports                                                          pins   edge
=============================================================  =====  ==========================================
``s_axis_*``                                                   100    upper four fifths of the notch's inner vertical edge
``m_axis_*``                                                   83     bottom edge, right of the macro row
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     35     left edge, in the band
=============================================================  =====  ==========================================

The input pins face the aligner and stay away from the notch's inner corner,
which keeps the corner clear of both the input fan-out and the combiners. At
H = 145 µm the input edge offers 0.28 H = 40.6 µm, or 0.4 µm per pin, and the
bottom edge right of the row offers 1.6 H - 193.8 = 38.2 µm, or 0.46 µm per
pin. The clock and reset pins enter the band where the clock trunk starts.

The LEF abstract carries the L. Its obstructions cover the L only and leave
the notch free for the aligner's macros.

Spare cells
-----------

The block carries spare cells so that a later logic fix can be made on the
metal layers alone. The largest fix that a stage can take is a wrong or
missing term of a control equation: an inversion, a two-input gate, a
multiplexer select, or a register that delays or holds one signal for a
cycle. Each group therefore holds two INVx2, two NAND2x1, two NOR2x1, an
AO22x1 as the multiplexer, an SDFHx1 and a BUFx4, all RVT, with a TIELOx1
that ties their inputs low. The NAND and NOR pairs also build an XOR or a
three-input AND or OR. Outputs are open. The flop is clocked from the
tree and is left out of the scan chains, and the groups are placed after
timing repair, so that repair neither uses nor moves them.

The number of groups follows from the wire that an ECO may add. With a
group within 40 µm of every cell, a fix runs at most 80 µm there and back.
On the platform's signal wire (32 Ω and 0.17 fF per µm) that is 2.6 kΩ and
14 fF, about 18 ps of wire delay, and an x1 gate at SS takes about 50 ps
more to drive it, or about 30 ps with the group's buffer in front. A fix on
a path with 50 ps of slack therefore fits within the 741 ps of its stage;
these figures are estimates from the wire model, not from a routed ECO.
Each standard-cell region of the L (the band between the memory rows, the
memory channels, the short leg and the corners beside the memories) is
tiled with the fewest groups that keep every point within 38 µm of a group
centre, 2 µm less than the reach to allow for legalization. That gives 28
groups in 10 regions, 280 cells and 31.0 µm², about 0.25% of the standard
cell area. The floorplan check in CI counts the groups, their mix, the
regions without a group and the farthest cell from a group.

Power grid and IR drop
======================

Signal routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
sparse M7 straps that join M6 to M8, and M8 and M9 straps that carry only
power. The block power pins are the M9 straps. M6 and M8 run in the same
direction, so the M7 straps are needed to connect them. The M6 to M7 and M8
to M9 connections use the via pitches that the spacing rules need. The
macros connect from their M4 pins to M5.

=====  =========  ========  =========================================
layer  width      pitch     purpose
=====  =========  ========  =========================================
M5     0.216 µm   2.7 µm    mesh, half the platform's pitch
M6     0.288 µm   2.7 µm    mesh
M7     0.544 µm   5.4 µm    joins M6 to M8
M8     0.8 µm     3.6 µm    joins the M9 straps, 1 µm apart
M9     2.0 µm     10.8 µm   block power pins and feed points
=====  =========  ========  =========================================

Static IR drop is limited to 3% of the supply on each rail at the power of the
sustained workload. For the analysis each ``fakeram_256x128`` is given 4 mW and
each ``fakeram_256x64`` 2.5 mW, 42 mW in all, added to the power that their
Liberty gives. The figure is therefore slightly pessimistic.

The chip feeds each rail from a bump array of 43.2 by 50 µm, with the VSS
columns 18 µm beside the VDD columns, and the feed points of the analysis
are the points where the array meets the rail's M9 straps. Sixteen copies of
the block cannot all sit at one phase of that array, so the drop is signed
off at the least favourable alignment of each rail. A feed point between two
M8 crossings of its rail reaches the grid only along its M9 strap, at about
0.2 Ω/µm. M8 is therefore narrow and dense, which keeps every feed point
within 1.8 µm of M9 of a crossing. With M8 at a pitch of 10.8 µm a feed
point could stand 5.4 µm from one, and VSS read 3.26% with the rows at 25,
75 and 125 µm on the layout of commit cd51ba3.

The least favourable alignment was found with the flow's own drop analysis
(``make feed-alignment``), at the workload's instance power from the
sign-off run and the memory allowance above. It tried 48 column offsets 0.9 µm apart
(one period of 43.2 µm) by 50 row offsets 1 µm apart (one period of 50 µm),
2,400 alignments with 612 distinct sets of feed points, and then 0.02 µm
steps around each rail's worst. VDD is worst at an array offset of
40.5 µm and VSS at an offset of 22.5 µm (the VSS columns lie 18 µm to the
right of the offset), both with the first row at 25 µm, which leaves the top of the L 50 µm from the nearest
row. The sign-off configuration feeds each rail at its own worst alignment
(``scripts/feed_points.py --offset 40.5 25 --vss-offset 22.5 25``). The
flow's analysis reads within 0.3 points of sign-off, so it ranks the
alignments but does not replace the sign-off figure.

Threshold voltage mix
=====================

The final database must have at most 32% SLVT and at least 30% RVT cells,
which is the tap's share of the product's leakage budget over its 16 copies.
Closure aims at 28% and 34% to leave room for ECO cells. Synthesis maps with
LVT as the base, SLVT on critical paths and RVT elsewhere. Synthesis maps the
flops to RVT. Layout repair may move a flop to LVT but never to SLVT, and the
released layout has 3,282 LVT flops of 15,178.

After routing, a recovery script swaps cells with positive slack toward RVT
within the same footprint, SLVT to LVT first and then LVT to RVT, and times
the design again after each batch. Timing must close with that mix in place.
If the mix is still missed, the next steps are, in order:

1. synthesis of the control units (parser, input and output stages, SRAM
   wrappers) with RVT only,
2. one more stage in a reciprocal, taken from the six spare latency cycles,
3. a new partition of the weight scaling and residual groups.

Metal-only change of release 1.1
================================

Release 1.1 ignores a FLOOR write of 0 (see Configuration). Release 1.0 is
signed off and its base layers are fixed, so the change is made on its final
database with spare cells and metal alone. The RTL, model and bench changes
are patches that make applies to a copy of the release 1.0 sources, and
``make`` still builds release 1.0 unchanged.

The rule needs a sixteen-input zero test of the value field on the floor
write. In release 1.0 the floor write decode reaches the floor shadow
registers with 29 ps to spare at SS, and spare cells 40 to 60 µm apart cost
60 to 110 ps a level once their wires are routed, more than the 18 ps of wire
and 50 ps of gate that Spare cells estimates. A test after the beat registers
missed by 308 to 336 ps (``runs/metal-eco.rst``). The test is therefore made
one cycle ahead, on the value bits at the D pins of the beat registers, which
have 167 ps or more to spare, into four registers that load with the beat
registers. The patched RTL holds them as ``beat_value_nonzero[3:0]`` in the
input stage, one flag for each nibble of the value field, and the parser's
floor write needs one of them set. Reset leaves them as the beat registers
are left, and a floor write is never decoded before a beat has loaded them.

Each flag is built inside one spare group, the one nearest the drivers of its
four value bits:

==========================  ==========  ==============================================
function                    spare       inputs
==========================  ==========  ==============================================
OR of each bit pair, low    NOR2        two value bits at the beat registers' D pins
OR of the nibble            NAND2       the two NOR outputs
load enable, low            NAND2       clock-gate enable and load of the beat registers
load enable                 INV         the low load enable
next flag                   AO22        load enable and OR, low enable and held flag
flag                        SDFHx1      the AO22 (scan enable and scan input stay tied)
held flag                   INV         the flag's inverted output
wire to the decode          BUFx4       the flag's inverted output
==========================  ==========  ==============================================

The group nearest the decode holds two NAND2, each the OR of two flags, and
its AO22, which ANDs the decode's inverted address bit 1 with either OR and
takes the decode's address-bit-1 input. That input arrives about 120 ps
before the decode's beat-type input, so the decode is not delayed. The
hold term of the floor shadow registers, which the AO32 of the decode's
load path drove together with the load term's inverter, moves to a spare
BUFx4, and the AO32 then drives the inverter alone. One flag's group gives
its buffer to the hold term, and that flag drives the decode directly. Bit 0
of the floor no longer ORs in "all other bits zero": the gate that loads it
takes the merged bit 0 that ``staged_floor[0]`` loads. The OAI21 that formed
the old term keeps its place and drives nothing.

The change uses 39 spare cells in 5 groups: 8 INVx2, 10 NAND2x1, 8 NOR2x1,
5 AO22x1, 4 SDFHx1 and 4 BUFx4. After it, 48 INVx2, 46 NAND2x1, 48 NOR2x1,
23 AO22x1, 24 SDFHx1 and 24 BUFx4 remain free. The flags stay out of the
scan chains, as every spare flop does, so four registers of release 1.1 are
not scanned.

The nets that the router may rewire follow from the change: one for each
used spare output (39), and each existing net that gains or loses a pin, that
is the 16 value bits, the clock-gate enable, the load, the tie nets of the 5
groups, the decode's old address-bit-1 net, the hold term, the old bit-0 term
and the merged bit 0 (27). The sign-off configuration of the ECO level bounds
the rerouted nets at these 66, and cells added, removed, moved or resized at
0. The stage takes up the wires of these nets alone and routes them with the
detailed router in incremental mode.

The 1.5 GHz grade (release 1.2)
===============================

Release 1.2 is a faster grade of the same tap, for a product whose aligner
and comparator also run at 1.5 GHz. It is a new implementation of release
1.1 (sign-off level ``sutlej_mdr_1p5g``), built from the same checkout as
releases 1.0 and 1.1, which keep building unchanged.

What stays
----------

The grade is a drop-in for release 1.1. The following are identical:

* the function, including the release 1.1 rule that a FLOOR write of 0 is
  ignored (the grade's sources are release 1.1's, with no patch of their
  own);
* the ports, their sides and order, the L outline (bounding rectangle
  279.990 by 174.960 µm) and the LEF pins;
* the twelve memories and their placement, the scan ports and the 16 scan
  chains;
* the latency of 42 cycles at ``LANES = 1`` and one pixel position per lane
  and cycle, which the locked testbench checks cycle by cycle;
* the shift mode (100 MHz, 4 ns port delays) and the threshold mix limits
  (SLVT at most 32%, RVT at least 30%).

Its base layers are its own: it is synthesized, placed and routed anew.

Period and budgets
------------------

The functional period at SS is 666.7 ps, with the same 22 ps setup and 8 ps
hold uncertainty. The constraints (``constraints/grade/functional.sdc``)
set the period once and derive every port budget from it, rounded to the
picosecond, as the shares of Port budgets:

=================  =============  ===============  ==========
ports              share          external delay   remaining
=================  =============  ===============  ==========
``s_axis_*``       40%            267 ps           378 ps
``m_axis_*``       50%            333 ps           312 ps
``rst_n``, scan    40%            267 ps           378 ps
=================  =============  ===============  ==========

Uncertainty, setup and clock-to-output do not scale, so each stage loses
the full 74 ps of the shorter period. By the Stage budget the logic of one
stage then has

   666.7 - 100 - 45 - 22 - 33 = 467 ps

in RVT terms, which the flow meets by moving the critical stages' cells to
LVT and SLVT. ``rst_n`` must clear ``s_axis_tready`` and ``m_axis_tvalid``
in the cycle after the edge that first samples it low, so that path keeps
no register and crosses the block from the left edge to the output corner
inside its 378 ps.

Power used for the drop
-----------------------

Dynamic power scales with the clock. The drop analysis gives each
``fakeram_256x128`` 4.45 mW and each ``fakeram_256x64`` 2.78 mW, the
figures of Power grid and IR drop scaled by 1.5 / 1.35. At the faster clock
the chip's own share of the 3% per rail grows from 0.36% to 0.40% on VDD
and from 0.75% to 0.83% on VSS, so the grade's own drop is held to 2.60% on
VDD (sign-off's limit) and 2.17% on VSS (``scripts/rail_drop.py`` on
sign-off's figures), each rail at its least favourable alignment. Scaled
from release 1.0 the grade would reach about 2.93% and 2.50%, and on the
grade's own layout release 1.0's grid read 3.04% and 2.59%. The grade's grid
is therefore its own (``flow/grade/power_grid.tcl``). M8 is already at its
densest, and M9 is at the deck's largest width (2 µm), so M9 gains by
density alone, and M5, M6 and M7 carry the rest:

=====  =========  =========  ========  ===============================
layer  width      spacing    pitch     change from release 1.0
=====  =========  =========  ========  ===============================
M5     0.408 µm   0.072 µm   2.7 µm    wider (0.216 µm)
M6     0.544 µm   0.096 µm   2.7 µm    wider (0.288 µm)
M7     0.544 µm   0.48 µm    2.7 µm    half the pitch (5.4 µm)
M8     0.8 µm     1.0 µm     3.6 µm    none
M9     2.0 µm     1.0 µm     6.0 µm    denser (1.6 µm apart, 10.8 µm)
=====  =========  =========  ========  ===============================

At a pitch of 6 µm every bump lies within 3 µm of M9 of a strap of its
rail, whatever the alignment. M9, M5 and M6 alone left VDD at 2.54%, too
near the limit, which is why M7 is halved as well. The wider straps take
signal tracks on M5 to M7, and the repairs after the tree and at global
route aim at 20 ps of setup margin to make up for the longer wires. Each
rail's least favourable alignment was searched again on this grid, first
with the flow's analysis in steps of 0.9 µm and then with sign-off's drop on
every set of 15 feed points that the released layout gives (VDD array
offset 38.5 µm, VSS array offset 25.0 µm, first row at 25 µm for both). The
grids that were tried and their figures are in ``runs/grade-power-grid.rst``.

Levers
------

The grade is closed with these levers, in this order, and the first four
were enough (``runs/grade-trial.rst``):

1. synthesis mapped for 666.7 ps with every threshold and the register
   policy of release 1.0;
2. placement on release 1.0's floorplan, with the macro rows, pin sides and
   spare-cell groups kept;
3. the tree built to the same memory-clock leads (60 ps, within 15 ps),
   which the memory read paths keep at any period;
4. repair after the tree and at global route toward a 20 ps setup margin,
   and the threshold recovery, aiming at 28% SLVT to leave room for ECO
   cells. Hold at FF keeps its 5 ps repair margin. The last repair stage
   sets each memory's clock lead again on the extracted wires, one buffer
   size at a time, because memories fed over long taps come out up to
   18 ps early once the wires are extracted;
5. retiming inside the existing stages, which adds no register and keeps
   the latency of 42 cycles. A retimed register takes the reset state that
   is the image of the old one through the logic it crosses, and keeps its
   stage's enable, and each retimed unit is proven equivalent at its ports
   to its release 1.1 version from reset, wherever the unit's valid is
   asserted, because data registers have no reset;
6. an RTL change inside a stage (restructured arithmetic, or work moved to
   a neighbouring stage with slack), as a patch of the grade's own on
   release 1.1's sources. A new stage is not allowed.

No unit of the grade is retimed and its RTL is release 1.1's.

Full scan at 1.35 GHz (release 1.3)
===================================

Release 1.1 built its four FLOOR flags from spare SDFHx1 flops, which stay
outside the scan chains, so 4 of its 15,182 flops are not scanned. Release
1.3 (sign-off level ``sutlej_mdr_eco2``) puts them on the chains with metal
and vias alone, on release 1.1's final database, and is the 1.35 GHz part
from now on. Function, ports, pins, outline, clock tree and latency are
those of release 1.1, and releases 1.0, 1.1 and 1.2 keep building
unchanged.

============================  ======================  ======================
item                          release 1.1             release 1.3
============================  ======================  ======================
start                         release 1.0's database  release 1.1's database
flops on the chains           15,178 of 15,182        15,182 of 15,182
chains                        10 of 949, 6 of 948     14 of 949, 2 of 948
longest chain (shift count)   949                     949
============================  ======================  ======================

Cuts
----

Each flag joins its own chain of 948 flops, so the chains stay within one
flop of each other and the tester's shift count does not change. A flag
is inserted at a hop that already ends in a hold buffer: the buffer's
output, whose only load was the next flop's SI, moves to the flag's SI, and
the next flop's SI takes the output of the flag's hold-loop inverter. That
inverter's only functional load is the flag's own load mux, a loop inside
the group with about 450 ps of setup to spare. No flop's output and no
functional net gains a pin, so no functional path changes, and a flop that
launches a near-critical path (the weight units' seed stage) is never
loaded. The release 1.0 hold buffer of the broken hop keeps driving a
scan input. Among the hops whose buffer output has at least 100 ps of setup
slack at SS in the flow's constraints, the stage takes the four, one on each
of four short chains, with the least total distance to their flags
(19.9 µm). The flag's SE pin leaves its group's tie net for the nearest leaf
net of the ``scan_en`` tree that drives scan enables only.

.. list-table::
   :header-rows: 1

   * - nibble
     - flag
     - chain
     - position
     - fed by
     - next flop
     - scan enable leaf
   * - 0
     - ``spare_band_g4_flop``
     - 11
     - 1
     - ``hold9678``
     - ``die[2].estimator.box_window.box[0].tap[m1].edge_select.choice[3][1]``
     - ``net1558``
   * - 1
     - ``spare_band_g5_flop``
     - 12
     - 394
     - ``hold8966``
     - ``die[3].estimator.box_window.box_floor[12]``
     - ``net1801``
   * - 2
     - ``spare_line_channel_1_g0_flop``
     - 15
     - 689
     - ``hold11060``
     - ``die[2].estimator.sideband[1].stage_x[2]``
     - ``net4802``
   * - 3
     - ``spare_band_g6_flop``
     - 10
     - 726
     - ``hold9037``
     - ``lane[0].back.combiner.shift_1[3][1]``
     - ``net1746``

The position is the flag's place in its chain after the change, counted from
``scan_in``. Flag 0 is the first flop of chain 11, fed from the port through
the port buffer and the hold buffer. The names of buffers and nets are the
layout's own and are found by query, not written into the stage.

Polarity
--------

A flag stores the value at its SI and gives its complement on QN, and the
hold-loop inverter restores it, so the flag's stage does not invert. Every
other stage inverts, as before. The flag takes the value that the next flop
took before, one shift later, so the polarity of the chain at ``scan_out``
is unchanged and only its length grows by one. The scan chain description
of release 1.3 marks the four flag stages ``keep``.

Timing of the change
--------------------

The stage times every pin that it reconnects at SS and FF in both modes,
on release 1.1 and on release 1.3 (``make metal-eco2``,
``build/eco2/touched_timing.rpt``, commit 2fff20b). Functional figures are
setup at SS, shift figures hold at FF, in ps:

================================  ===============  ===============
pin                               release 1.1      release 1.3
================================  ===============  ===============
hold-loop inverter outputs, func  465.4 to 533.5   449.6 to 523.8
hold buffer outputs, func         192.2 to 549.0   175.6 to 549.8
flag SI, shift hold               (tied)           20.1 to 36.3
next flop SI, shift hold          21.4 to 29.6     21.7 to 36.3
flag SE, shift hold               (tied)           195.6 to 314.1
floor registers, func setup       23.76            23.86
block, func setup and hold        7.34 and 8.53    7.34 and 8.53
================================  ===============  ===============

Every new hop has at least 20 ps of shift hold at FF, so no further hold
cell is needed, and no spare cell is used.

Nets and spare cells
--------------------

Each flag touches four nets: the hold buffer's output (loses the next SI,
gains the flag's SI), the hold-loop inverter's output (gains the next SI),
the ``scan_en`` leaf (gains the flag's SE) and its group's tie net (loses
SE and SI, and is left with the TIELOx1 alone). That is 16 nets, which the
sign-off configuration of the level takes as its bound on rerouted nets,
with cells added, removed, moved or resized at 0. The stage takes up the
wires of these nets alone and routes them with the detailed router in
incremental mode (101 µm of wire). No spare cell is taken, so the groups
keep what release 1.1 left: 48 INVx2, 46 NAND2x1, 48 NOR2x1, 23 AO22x1,
24 SDFHx1 and 24 BUFx4. The four groups of the flags have no logic cell
left; a later hold fix on these hops would take a cell from the nearest
untouched group, 25 to 48 µm away.

The two-lane tap (release 2.0)
==============================

Release 2.0 runs the tap at its planned rate of two pixel positions in every
cycle, with the ports, clock and function of release 1.3 (release 1.1's rule
for a FLOOR write of 0). Flat, two lanes synthesize to about 118,000 cells,
which is past what sign-off can take in one level on the project's machine
(about 110,000). The lane back end (``mdr_lane_back``) is therefore hardened
as a block of its own, and the top places it twice. Releases 1.0 to 1.3 stay
as they are.

==========================  =================================================
item                        release 2.0
==========================  =================================================
top level                   ``sutlej_mdr_2lane``, module ``sutlej_mdr`` at ``LANES = 2``
hardened block              ``mdr_lane_back``, instances ``lane[0].back`` and ``lane[1].back``
clock, modes                ``clk``, ``func`` (740.7 ps) and ``shift`` (10 ns) at both levels
latency                     41 cycles
rate                        one input and one output beat in every advancing cycle
==========================  =================================================

Partition
---------

The lane back end is the largest unit, holds no memory, has a fixed depth of
23 stages and a narrow interface. Its estimates come from the estimators'
output registers, and its results go to the output stage's FIFO. Keeping the
weight units in the top instead would leave the top at about 100,000
synthesized cells, too close to sign-off's capacity.

In the flat levels the weight unit's normalizer sits beside the estimators and
takes ``est_n25`` after a short wire. Its normalizer is about 18 gate levels
(270 ps) deep. In the short leg the block's inputs lie up to about 320 µm of
wire from die 0's estimator, which at 1.15 ps/µm of repaired wire leaves no
time for it in the same cycle. Every ``est_*`` input is therefore registered
at the block's edge in an input stage, gated with the block's other stages,
and the block's first logic starts from that register. The stage adds one
cycle, so the latency at two lanes is 41 (40 of the two-lane pipeline), within
the 48 allowed.

Sources
-------

The derivative's RTL, model and bench are release 1.1's patched copies with
one more patch each, applied by make to a copy of the sources as the ECO
levels do:

* ``twolane/rtl.patch`` sets the top's ``LANES`` default to 2 and gives
  ``mdr_lane_back`` its input stage and its scan ports, which the RTL leaves
  unused, with ``scan_out`` tied low as the top's is.
* ``twolane/bench.patch`` sets the testbench's ``LANES`` to 2 and its two-lane
  latency to 41, and changes nothing else.

The model needs no change, because the cases do not depend on the lane count.
All twelve runs of the bench then apply unchanged. The workload run measures
1.0000 positions per lane and cycle at latency 41.

Block ports
-----------

===================  =========  =====  ==============================================
port                 direction  width  function
===================  =========  =====  ==============================================
``clk``              input      1      clock
``rst``              input      1      synchronous reset from the reset tree, active high
``advance_next``     input      1      next state of the stall, from the output stage
``scan_en``          input      1      scan enable
``scan_in``          input      8      scan inputs, one a chain segment
``est_valid``        input      1      estimate valid, from die 0's estimator
``est_last``         input      1      last beat of a line, from die 0's estimator
``est_x``            input      48     four dies' pixel values, 12 bits each
``est_n25``          input      132    four dies' noise estimates, 33 bits each
``res_valid``        output     1      result valid
``res_last``         output     1      last beat of a line
``res_data``         output     40     variance (24 bits) and weighted mean (16 bits)
``scan_out``         output     8      scan outputs, one a chain segment
===================  =========  =====  ==============================================

The input stage holds ``input_valid`` and ``input_last``, which the reset
clears, and ``input_x`` and ``input_n25``, which it leaves alone. Its clock
gate ``input_gate`` opens when the block's copy of ``advance_next`` is set or
the reset is asserted, and ``scan_en`` opens it for shift, as the other stages
of the block do.

Block port budgets
------------------

The block's budgets follow from the top's floorplan and the stall tree. They
are the block's own and are not locked. All count from the mean clock arrival
at the block's registers.

=================  ==============  ==========  ==============================================
ports              external delay  remaining   path inside the block
=================  ==============  ==========  ==============================================
``est_*``          500 ps          219 ps      pin to the input stage
``advance_next``   440 ps          279 ps      pin to the ``advance`` registers of the block and its units
``rst``            300 ps          419 ps      pin to the reset of the stage registers and the gates' enable
``scan_*``         300 ps          419 ps      pin to the first and from the last flop of each segment
``res_*``          450 ps          269 ps      last stage register to pin
=================  ==============  ==========  ==============================================

The ``est_*`` figure is the estimator's clock-to-output delay and up to about
320 µm of repaired wire at 1.15 ps/µm. ``advance_next`` is the tightest input,
because it is computed in the output stage from the FIFO count and
``m_axis_tready`` and must reach every stage of both blocks and all four
estimators in the same cycle. About 200 ps of it lies in the output stage and
its tree to the blocks, and the block's 279 ps take it to the registers of
every unit. The results leave the block's last stage register and cross up to
about 120 µm of the short leg to the FIFO's write side.

Outline
-------

The outline is the L of the flat levels, set again from the derivative's first
synthesis at 64% starting utilization, counting every standard cell of the
tap after scan replacement (the top and both block instances), the tap cells
and the 12 memories, with the rule of the section Floorplan:

   A_L = (A_top + 2 A_block + A_taps + A_macros) / 0.64.

The first synthesis gives the figures below, with the top synthesized
against the block's SS Liberty. The floorplan script of the tap computes the
outline from the netlists with this rule, snaps H to the row and W to the
site, and writes the derivation into its report. The tap's floorplan check
(``make tap-check-floorplan``, in CI) holds the DEF to the same figures. It
also measures the utilization from the floorplan and placed DEFs, counting
each block by the standard cells of its own DEF at the same stage as the rule
does, and holds it to 63 to 65% at the floorplan and 63 to 75% once placed,
and it holds the signal pins, the routed DEF's signal wires and the layout
scripts' routing layers to M7 and below.

=====================================  =====================================
figure                                 value
=====================================  =====================================
top, cells after scan                  12,348.0 µm² (72,778 cells, 17,002 registers)
one block, cells after scan            4,245.5 µm² (27,180 cells, 4,511 registers)
taps (estimate from the row count)     154.9 µm²
memories                               14,044.8 µm²
H by W, solved                         201.511 by 322.418 µm
H by W, on the row and site grids      201.420 by 322.434 µm
notch corner                           193.482, 130.950 µm
utilization over the L                 64.0%
=====================================  =====================================

The memories keep release 1.0's places. The column-state pairs stand on the
bottom edge from the left corner, the line-memory pairs on the top edge of the
long leg beside the input region, and the estimators in the band between the
rows. The input stream's pins stay on the notch's inner edge and the output
stream's on the bottom edge right of the memory row.

Short leg and block size
------------------------

Both blocks stand in the short leg, between the band and the output pins,
with their inputs toward the band and their outputs toward the output stage.
The short leg's core is 127.9 by 128.8 µm (16,468 µm²). The column row, which
the floorplan builds 199.6 µm wide from the core edge, reaches 6.2 µm into it
over its 86.2 µm of height with halo (534 µm²).

The budget of the short leg is taken from the bottom up. The blocks' origins
are set on a 0.432 µm grid across and a 2.16 µm grid up, so that the block's
pins, which lie on its own M4 and M5 tracks, fall on the top's tracks. Off
that grid the router found no access to any of the 486 block pins.

=====================================  =========  ==============================
item                                   height     note
=====================================  =========  ==============================
core margin                            1.08 µm
output stage and ``m_axis`` buffers    6.48 µm    in a strip right of the column row
halo                                   1.08 µm    ``lane[1].back`` at y = 8.640 µm
``lane[1].back``                       58.32 µm
halos between the blocks               2.16 µm    ``lane[0].back`` at y = 69.120 µm
``lane[0].back``                       58.32 µm
halo                                   1.08 µm
spare to the notch's lower edge        1.35 µm
=====================================  =========  ==============================

Across, the blocks stand at x = 207.792 µm, 0.16 µm short of the right core
edge with their halo. Between the column row's halo (x = 200.72 µm) and the
blocks' west halo is a channel of 5.99 µm of rows, which takes the buffers of
lane 1's inputs and of lane 0's outputs. The memories obstruct M1 to M4 only,
so M5 to M7 also route over the column row. Lane 1's 182 data inputs and the
50 outputs of lane 0 need about 232 vertical tracks there, against about 380
on M3, M5 and M7 in the channel and more than 200 on M5 and M7 over the
memories.

Each block is then a rectangle of 112.32 by 58.32 µm (aspect ratio 1.93), with
a core margin of 0.54 µm. Its core of 6,367 µm² holds 4,245.5 µm² of cells
after scan and 24.8 µm² of taps, a starting utilization of 67.1%, above the
tap's 64% because the short leg has no more room. The placed trial of the
top confirmed the fit before the outline froze, with placed setup at +13.4 ps
and one overflowed global-route edge (``runs/twolane-first-pass.rst``).
The block's floorplan check (``make lane-check-floorplan``, in CI) holds its
placed DEF to this outline and core margin, with no cell outside the core,
and measures its utilization from the DEF, within 66.6 to 75% once placed
(67.1% within half a point at the floorplan). It also holds the pins of the
section Block pins, with the outputs clear of the M5 straps' columns by
0.2 µm, the supply pins to M8 alone, and the routed DEF's signal wires and
the layout scripts' routing layers to M7 and below.

=============  ============  ============  ==============
level          area          utilization   aspect ratio
=============  ============  ============  ==============
tap (L)        55,851 µm²    64.0%         1.6 (bounding)
block          6,550 µm²     67.1%         1.93
=============  ============  ============  ==============

Block pins
----------

All inputs are on the block's west edge on M4, spread over its height with
``clk`` near the middle. All outputs are on the south edge, in its west third,
on M5, so that lane 0's results leave toward the channel and lane 1's drop
straight into the output strip. Both instances are placed unmirrored, so both
face the band.

Power grids
-----------

===========  ======================================================  =============================
level        layers                                                  power pins or feeds
===========  ======================================================  =============================
block        M1 and M2 rails, M5 and M6 straps, M7 joins, M8 straps  its M8 straps
top          as the flat levels to M7, M8 outside the blocks only,   M9 straps, fed by the bumps
             M9 over the whole L
===========  ======================================================  =============================

The top's M9 straps cross both blocks and drop onto their M8 pins. The block's
signals stay on M2 to M7, and the top's on M1 to M7, so M8 and M9 carry only
power at both levels.

Over a block the top has no metal of its own below M9. The current that
reaches a block from the bumps runs along the top's M9 straps, which are
vertical, and across the block's M8 pins, which are horizontal, and the top's
analysis draws each block's current from the middle of each of its M8 pins.
The first full pass, with release 1.0's M9 (2 µm at 10.8 µm) and the block's
M8 at 0.8 µm on a 3.6 µm pitch, read 2.66% on VDD at the centre of
``lane[0].back``. Most of that lay along the block's M8 pins between the
nearest M9 strap of the rail, up to 6.9 µm away, and the middle of the pin.
At the least favourable alignment the short leg gets only two columns and two
rows of bumps of each rail, and the flow's own analysis read 3.40% and 2.81%.
Both layers are therefore drawn as dense as the deck allows, and M9 is set
against the blocks:

=======  ========  ========  ========  ==============================================
layer    width     spacing   pitch     placement
=======  ========  ========  ========  ==============================================
M9       2.0 µm    1.0 µm    6.0 µm    a VSS and a VDD strap 1.5 µm either side of the
                                       blocks' centre line
M8       2.0 µm    1.0 µm    6.0 µm    top outside the blocks, and the block's pins
=======  ========  ========  ========  ==============================================

The deck limits M8 and M9 to 2 µm of width and wants 1 µm between long edges,
so a pair every 6 µm is the densest pattern. Every bump then lies within 3 µm
of an M9 strap of its rail.

The 3% static drop on each rail is shared three ways, because the drops add:
the chip's grid up to the feed points, the top's grid, and each block's own
grid. The chip's share grows with the current that each feed point carries,
which is the tap's power over its area. The first full pass (layouts of
commit d41cc94) measured 215.6 mW at TT on the tap's bounding rectangle of
322.434 by 201.420 µm (64,945 µm²). That is 1.36 times release 1.0's power
on 1.33 times its area, so each feed point carries 1.02 times release 1.0's
current. The chip's 0.36% on VDD and 0.75% on VSS at release 1.0's current
(integration notes, section Power) grow to 0.37% and 0.77%, which leaves the
tap 2.63% on VDD and 2.23% on VSS. Each block keeps 0.3% on both rails and
the top 2.3% on VDD and 1.9% on VSS, which stay within the tap's share when
added.

=========  ==========  ==========  ==============================
share      VDD         VSS         bound by
=========  ==========  ==========  ==============================
chip       0.37%       0.77%       integration notes
top        2.30%       1.90%       sign-off's ir (VDD), the rail check (VSS)
block      0.30%       0.30%       sign-off's ir at the block
tap        2.63%       2.23%       the added-drop check
=========  ==========  ==========  ==============================

The top's analysis counts each block with its own run's power at its pins. The
added-drop check adds each block's own drop to the top's drop at that block's
M8 pins, rail by rail at the least favourable alignment, and compares the sum
with the tap's share. The shares are set again whenever the tap's power or
area changes, never adding to more than 3% less the chip's share.

Clock
-----

Each level has one clock pin. The block's tree is built at its own level and
its insertion delay reaches the top through the block's Liberty. The top's
tree gives the block's clock pin an arrival that much earlier than the top's
registers, so that the block's registers meet the top's at the mean arrival.
The memory clock lead of release 1.0 applies to the top's memories.

Scan
----

The tap keeps 16 chains balanced within one flop. Each block holds 8 chain
segments between its own ``scan_in[k]`` and ``scan_out[k]``, balanced within
one flop inside the block. Chains 0 to 7 pass through lane 0's segments 0 to
7, and chains 8 to 15 through lane 1's segments 0 to 7. Top flops fill each
chain before and after its segment. The tap's scan chain description is
written across the hierarchy from both levels' final netlists, full scan
counts every scan flop of both levels, and the scan shift simulation runs on
the flat netlist.

Timing across the levels
------------------------

Sign-off times the top from the block's Liberty and leaves out the paths
inside the block. The project's flat timing of the tap, with the top's netlist
and both blocks' netlists and each level's parasitics in both modes at SS and
FF, is the timing target. The top's timing through the Liberty must agree with
it within 6 ps at the block ports. Flat hold inside a block reads 4 to 6 ps
worse than the block alone, so the block keeps that margin at its ports.

Hand-off views
--------------

The tap is handed off as its GDS with both blocks merged, a LEF abstract of
the L, Liberty at SS and FF in both modes with the blocks inside, the
netlists and SPEF of both levels, the SDC of each mode at each level, the
scan chain description, and the table of cells and TT leakage by Vt class
over the whole tap. The Vt mix applies to the whole tap.

Hierarchy
=========

Releases 1.0 to 1.3 are one flat level, so the flat timing of a hierarchy
has nothing to judge there. Release 2.0 is a hierarchy of its own (section
The two-lane tap (release 2.0)). The block sits inside the chip's grid, whose drop adds to
its own, so the 3% per rail is shared between the two levels. The block's
own drop at the least favourable alignment is 2.64% on VDD and 2.25% on
VSS, and 0.94% and 1.23% with the rows centred on the block (release run
and its centred rerun, ``runs/release-1.0.rst``). The rest of the 3% is the
chip's share for its grid and bumps up to the feed points: 0.36% on VDD and
0.75% on VSS, wherever the array falls.

There is one clock domain and one reset, so a reset of one domain alone is
a reset of the whole block.
