.. ======================================================================
.. specification.rst : Anticline-PTC block specification
.. ======================================================================

==========================================
Anticline-PTC pilot-tone jitter canceller
==========================================

1. Design
=========

Anticline-PTC corrects the sample timing of one lane and polarization of
the coherent receiver and removes the pilot tone that carries the
sampling jitter. It accepts 32 complex samples per 941 ps ``clk`` cycle
(34 GS/s), tracks the tone with a second-order phase-locked loop,
resamples the delayed stream with a Lagrange interpolator, subtracts a
regenerated tone and adapts the complex tone weight by LMS.

The top level ``ptc`` holds the input stage, the delay buffer, the
feeder, the tone tracker, the coefficient generator, the LMS update, the
output stage and the AXI4-Lite register file. Eight instances of the
hardened tile ``ptc_tile`` (``u_tile_0`` to ``u_tile_7``) each process
four samples of every vector. ``NTAPS`` (taps per sample, 3 to 5) is the
only sizing parameter. It is set to 3, the value that comes nearest to
30,000 cells a tile at the first synthesis (table below).

The table below gives the tile's cell count at the first synthesis for
each value of ``NTAPS``. The first column is a plain Yosys and ABC
mapping at the slow corner, the second the flow's synthesis (delay-driven
ABC mapping at 941 ps, buffers included). Both columns put the tile
above its plan of 30,000 cells. The corrected estimate for the tile at
``NTAPS = 3`` is about 46,000 cells after synthesis, because the
delay-driven mapping that the 941 ps clock needs roughly doubles the
adder cells of a plain mapping. No function was cut to move the count.

The top's own logic was planned at 18,000 cells. Its first flow
synthesis gave 40,960 cells (34,548 without buffers and inverters), most
of them in the east block: the 128-entry phase line and its read
multiplexer, three sine and cosine tables, and the full-precision
products of the weighted phasor and the LMS rotation. The corrected
estimate for the top is about 41,000 cells after synthesis.

=======  =================  ===================
NTAPS    Yosys and ABC      Flow synthesis
=======  =================  ===================
3        29,475             46,335 (39,784 without buffers and inverters)
4        31,747             48,675 (41,742 without buffers and inverters)
5        34,528             not run
=======  =================  ===================

The sections below fix the number formats, the cycle schedule and the
configuration behaviour. The Python model and the RTL follow them
bit for bit.

2. Number formats and arithmetic
================================

2.1 Conventions
---------------

All arithmetic is two's complement. ``rhe(x, s)`` is ``x / 2^s`` rounded
to the nearest integer with ties to even. ``sat(x, b)`` clamps ``x`` to
the range of a ``b``-bit signed integer. A product or a sum is exact
unless ``rhe`` or ``sat`` is written. Sample ``k`` of a vector (0 is the
oldest) occupies bits ``16k`` to ``16k+15``, I in the low byte and Q in
the high byte. Complex words keep the real part in the low half.

The table below lists every signal that crosses a unit boundary.

========================  =======  ==========================================
Signal                    Bits     Format
========================  =======  ==========================================
sample I, Q               8 + 8    signed integer
coefficient ``C_i``       10       signed, 8 fractional bits
fractional delay ``tau``  10       signed, 10 fractional bits (samples)
rotation ``r_k``          12 + 12  signed, 10 fractional bits
table phasor ``P``        12 + 12  signed, 10 fractional bits
weight ``w``              16 + 16  signed, 8 fractional bits (sample units)
weighted phasor ``q``     16 + 16  signed, 8 fractional bits
tile gradient ``g``       23 + 23  signed integer, exact
NCO phase ``A``           24       unsigned, full turn is 2^24
carried phase             10       ``A[23:14]``
========================  =======  ==========================================

2.2 Sine and cosine table
-------------------------

The table is addressed by a 10-bit phase ``a`` (the top ten bits of an
NCO phase) and holds the bin centres, so that truncating the phase is an
unbiased rounding:

* ``Pc(a) = round(1024 * cos(2*pi*(a + 0.5)/1024))``
* ``Ps(a) = round(1024 * sin(2*pi*(a + 0.5)/1024))``

No entry lies on a tie. The RTL stores one quarter wave.

2.3 Interpolator
----------------

With ``N = NTAPS``, the window of a vector holds ``N - 1`` history
samples (the last ``N - 1`` samples of the previous vector read from the
delay buffer, zero when that vector was not valid) followed by the 32
samples of the vector: ``W[0 .. N+30]``. Output sample ``k`` is

``Y_k = sum over i of C_i * W[k + i]``   (exact, 8 fractional bits)

for I and Q alike. The coefficients are the Lagrange weights at the
nodes ``0 .. N-1``, evaluated at ``x = (N-1)/2 + tau``.

2.4 Coefficient generator
-------------------------

From ``t = tau`` (10 fractional bits):

* ``T0 = 1024``, ``T1 = t``
* ``T2 = rhe(t * t, 10)``, ``T3 = rhe(T2 * t, 10)``, ``T4 = rhe(T2 * T2, 10)``
* ``C_i = sat(rhe(sum over j of A[i][j] * T_j, 14), 10)``

The constants ``A[i][j]`` are the Lagrange polynomial coefficients in
``tau`` times 4096, rounded to the nearest integer. They are listed
below, one row per tap ``i`` and one column per power ``j``.

=====  ===  ======  ======  ======  ======  ======
N      i    j = 0   j = 1   j = 2   j = 3   j = 4
=====  ===  ======  ======  ======  ======  ======
3      0    0       -2048   2048
3      1    4096    0       -4096
3      2    0       2048    2048
4      0    -256    171     1024    -683
4      1    2304    -4608   -1024   2048
4      2    2304    4608    -1024   -2048
4      3    -256    -171    1024    683
5      0    0       341     -171    -341    171
5      1    0       -2731   2731    683     -683
5      2    4096    0       -5120   0       1024
5      3    0       2731    2731    -683    -683
5      4    0       -341    -171    341     171
=====  ===  ======  ======  ======  ======  ======

2.5 Tone regeneration, subtraction and gradient (tile)
------------------------------------------------------

For each of the tile's samples ``k`` with rotation constant ``r_k``:

* ``T_re = rhe(q_re * r_re - q_im * r_im, 10)``,
  ``T_im = rhe(q_re * r_im + q_im * r_re, 10)``
* ``out_re = sat(rhe(Y_re - T_re, 8), 8)``, likewise ``out_im``
* ``g_re = sum over k of (out_re * r_re + out_im * r_im)``,
  ``g_im = sum over k of (out_im * r_re - out_re * r_im)``

When the tile's window is not valid, or the tile is not enabled,
``out_valid`` and ``grad_valid`` are 0 and ``out_data`` and ``grad`` are
0.

2.6 Tone tracker
----------------

The tracker taps samples 0 and 16 of every vector (``x_a``, ``x_b``).
Tap ``a`` is mixed with ``P(A[23:14])`` and tap ``b`` with
``P(B[23:14])``, where ``B = A + 16 * STEP`` (mod 2^24) and ``STEP`` is
the programmed tone step per sample. The phase detector is the imaginary
part of the sum of both products against the conjugate phasor:

``pd = (xa_q * Pc_a - xa_i * Ps_a) + (xb_q * Pc_b - xb_i * Ps_b)``

The loop filter works on ``pd * 4096``, with shifts ``KP`` and ``KI``
(0 to 31):

* ``dp = sat(rhe(pd * 4096, KP), 24)``, ``di = sat(rhe(pd * 4096, KI), 24)``
* when the tapped vector is valid and tracking is enabled:
  ``I = sat(I + di, 24)`` and ``U = dp + I``; otherwise ``I`` holds and
  ``U = I``
* ``A = A + 32 * STEP + U`` (mod 2^24)

The fractional delay is the loop's phase error scaled by the programmed
inverse phase step ``TAU_GAIN`` (16-bit signed):
``tau = sat(rhe(pd * TAU_GAIN, 12), 10)`` when the tapped vector is
valid and tracking is enabled, else 0.

2.7 Weighted phasor and LMS update (top)
----------------------------------------

The phasor ``P`` of the carried phase of each vector gives
``q = sat(rhe(w * P, 10), 16)`` per component (complex product). The
gradient sum of one vector ``S = sum of g`` over the eight tiles is
rotated by the conjugate of the same ``P``:

* ``V_re = S_re * P_re + S_im * P_im``, ``V_im = S_im * P_re - S_re * P_im``
* ``dw = rhe(V, 12 + LMS_STEP)`` when all eight ``grad_valid`` are 1 and
  LMS is enabled, else 0
* ``w = sat(w + dw, 16)``

The loop gain per vector is ``2^(5 - LMS_STEP)``.

3. Cycle schedule
=================

3.1 Top level
-------------

Vector ``v`` is held in the input register in cycle ``v`` (it was
sampled from ``din`` at edge ``v``). Each row below names the register
that loads at the given edge. ``D`` is the programmed delay and ``m =
v + D + 3`` is the edge at which the tiles take the vector's window.

=========================  ================================================
Edge                       Register
=========================  ================================================
``v``                      input register (``din``, ``din_valid``)
``v+1``                    SRAM write (bank ``wp[0]``, address ``wp[6:1]``), valid line; tracker tap register, NCO phase ``A``
``v+1+D``                  SRAM read of vector ``v``
``v+2``                    tracker table outputs
``v+3``, ``v+4``           mixer partial products, products
``v+5``                    ``pd``
``v+6``                    ``dp``, ``di``; ``pd * TAU_GAIN`` partial products
``v+7``                    ``U``, ``I``; ``pd * TAU_GAIN``
``v+8``                    NCO phase ``A`` takes ``U`` of vector ``v``; ``tau``
``v+9``, ``v+10``          ``T2``
``v+11``, ``v+12``         ``T3``, ``T4``
``v+13``                   coefficient partial sums
``v+14``                   coefficient register (east block)
``v+2+D``                  feeder register (window, valid)
``m-5``                    carried phase ``A(m-6-D)[23:14]`` from the phase line
``m-4``                    table phasor ``P``
``m-3``, ``m-2``           ``w * P`` partial products, sums (use ``w`` of cycle ``m-4``)
``m-1``                    ``q`` register (east block)
``m`` (= ``v+3+D``)        tile input registers
``m+5``                    output register ``dout`` (``v+D+8``)
``m+7``                    gradient input registers
``m+8``, ``m+9``           partial sums, ``S``
``m+10``, ``m+11``         ``S * conj(P)`` partial products, ``V``
``m+12``                   ``dw``
``m+13``                   weight ``w``
=========================  ================================================

The tiles take the coefficients computed from vector ``v`` at edge
``v+15``, together with the window of vector ``v + 12 - D``. The
programmed delay matches the buffered samples to the tracker. With
``D = 11`` the window is the vector after the one its coefficients were
measured on, and with ``D = 13`` (the reset value) the vector before it.

Each tracker phase ``A`` update uses the loop output of the vector in the
tap register seven cycles earlier: the tracker loop takes 7 cycles from
tap register to oscillator update. The LMS loop takes ``L = 10`` cycles
from the ``q`` register to ``S``. A weight update reaches ``w`` 17 cycles
after the weight that produced it was used.

The phase line is written every cycle with ``A[23:14]`` at index ``wp``
and read at index ``wp - D`` (mod 128), so the regenerated phasor of a
vector lags its own NCO phase by four cycles. The LMS weight absorbs that
constant rotation.

The block latency is ``D + 8`` cycles, from the edge that samples ``din``
to the edge that launches ``dout``, in every tile.

3.4 Measuring the tracker loop at the ports
-------------------------------------------

The testbench runs one stimulus twice, each pass starting the same number
of cycles after an ``rst_n`` pulse, with ``D = 1``, tracking on and LMS
off, so the weight stays at zero and the regenerated tone plays no part.
In the second pass samples 0 and 16 of one vector ``p`` are changed, and
the outputs of the two passes are compared edge by edge. Apart from the
output of vector ``p`` itself, the first difference comes from the
changed phase detector output of ``p``, which changes ``tau`` and the
coefficients that the tiles apply. The next difference can only come
from the NCO phase updated with the loop output of ``p``. That update
first changes the taps of vector ``p + L`` and reaches the ports by the
same coefficient path, so the distance between the two differences is
the loop latency ``L`` whatever the coefficient path's own latency and
``D`` are. Only the loop integral and the NCO phase outlive one vector,
so no other state carries the change forward earlier. A design with
another loop latency gives another distance, and the testbench requires
7. The model places the differences at ``p + 9``, ``p + 20`` and
``p + 27``.

3.2 Tile
--------

The table below gives the tile's stages, counted from the edge ``m`` at
which the input registers take the window.

========  ======================================================
Edge      Register
========  ======================================================
``m``     input registers (every input)
``m+1``   interpolator and regeneration partial products
``m+2``   interpolator products, regeneration sums
``m+3``   ``Y_k``, ``T_k``
``m+4``   ``out_data``, ``out_valid`` (output registers)
``m+5``   gradient partial products
``m+6``   ``grad``, ``grad_valid`` (output registers)
========  ======================================================

The tile latency is 4 cycles for ``out_data`` and 6 cycles for ``grad``.
The RTL folds the subtraction into edge ``m+3`` (``Y - rhe(X, 10)``) and
keeps the tone product cut to its top bits with a rounding and a sticky
bit at ``m+2``. The result at every pin is the one that the formulas give.

3.3 Field timing
----------------

Every stage reads the running field held in the cycle before its edge.
The table below names the edge at which each field is read, so a vector
in flight at an apply edge takes the old or the new value by this table.

=====================  ===============================================
Field                  Read at
=====================  ===============================================
``KP``, ``KI``         ``v+6``
``TAU_GAIN``           ``v+6``
``TRACK_EN``           ``v+7`` for ``I`` and ``U``, ``v+8`` for ``tau``
``STEP``               every NCO edge, and ``v+2`` for ``B``
``D``                  the SRAM, valid line and phase line read addresses
``LMS_EN``, ``LMS_STEP``  ``m+12``
``ENABLE`` (tile)      ``m``, where windows enter the tile
``r_k`` (tile)         ``m+1`` for regeneration, ``m+5`` for the gradient
=====================  ===============================================

4. Delay buffer
===============

The write pointer ``wp`` (7 bits) advances every cycle and is cleared by
``rst_n``. The vector of cycle ``v`` is written to bank ``wp[0]`` at
address ``wp[6:1]``. The read pointer is ``wp - D`` (mod 128), which for
an odd ``D`` always names the other bank. Each bank is two
``fakeram7_64x256`` macros side by side (512 bits). The valid bit travels
in a 128-entry flip-flop line cleared by ``rst_n``, so a word written
before reset is never read as valid. An entry of the phase line that has
not been written since the last core reset reads as 0, so a random
power-up state never reaches the regenerated phase. The history samples
of the window come from the previous cycle's read, also across a change
of ``D``.

5. Configuration
================

5.1 Shadow copies and commit
----------------------------

AXI4-Lite writes land in shadow registers on ``aclk``. A write to a
rotation entry or to ``CTRL`` is also sent to the tiles over the
configuration bus, into the tiles' shadow copies. A write of 1 to
``COMMIT`` makes every active field, in the top and in all tiles, load
its shadow value on one ``clk`` edge. Where the commit's handshake
completes at the ``aclk`` edge that is ``clk`` edge ``e``:

* the configuration bus carries the apply strobe in cycle ``e+2``,
* the tiles register it at edge ``e+3``,
* every active field loads at edge ``e+4``.

A write to a rotation entry or to ``CTRL`` completing at edge ``e`` is on
the configuration bus in cycle ``e+2`` and in the tile's shadow copy at
edge ``e+4``. Vectors in flight at the apply edge are processed with the
old fields in the stages they have passed and with the new fields after.

5.2 Configuration bus
---------------------

The bus is registered at the top and again at each tile input. Entry
``k`` (0 to 31) carries rotation constant ``r_k`` as
``cfg_data[11:0] = re`` and ``cfg_data[23:12] = im``. Tile ``t`` keeps
the entries with ``cfg_addr[5] = 0`` and ``cfg_addr[4:2] = t``. Entry 32
(exactly) carries the enable in ``cfg_data[0]`` to every tile, and
entries 33 to 63 are ignored. A write or an apply registered at the tile
input at edge ``c`` acts at edge ``c+1``. When a write and an apply are
registered at the same edge, the apply takes the old shadow value. The
tile's configuration input registers take no reset, because the resend
puts entry 0 on the pins in the first cycle after the tile's reset.
``rst_n`` clears the tile's shadow copies and its running enable. The
running rotation constants are not cleared, because no window is taken
before the resend's apply loads all of them.

5.3 Resend after reset
----------------------

After either reset, the register file sends entries 0 to 32 on
consecutive ``clk`` cycles, then the apply strobe, and only then raises
its ready signals. The resend starts on the first ``clk`` edge at which
the internal core reset and the internal AXI reset are both released.
The exact edges are given in the interface document.

6. Loop gains
=============

6.1 Chosen values
-----------------

The gains are chosen with the model (``model/loop_gains.py``) for a
40 MHz tone of 16 LSB amplitude under 24 LSB rms of data. The values
below are programmed in the testbench's normal traffic. ``TAU_GAIN`` is
``round(-2048 / (a * w))`` for a tone of amplitude ``a`` (LSB) and phase
step ``w`` (rad per sample), and ``KP`` and ``KI`` move by the base-2
logarithm of the amplitude ratio for another amplitude.

============  =========  ==============================================
Field         Value      Reason
============  =========  ==============================================
``KP``        13         tracker phase margin 70.7 degrees
``KI``        22         tracker closed-loop bandwidth 1.41 MHz
``LMS_STEP``  12         LMS gain margin 12.2 at the 17-cycle lag
``STEP``      19738      40 MHz at 34 GS/s
``TAU_GAIN``  -17316     40 MHz, 16 LSB
============  =========  ==============================================

6.2 Measured behaviour
----------------------

The figures below come from ``python3 model/loop_gains.py`` at the
commit that added this section (21.5 s). The script ends with
``LOOP GAINS FAIL`` because of the three misses marked below.

=============================================  ==========  =========
Figure                                         Value       Judged
=============================================  ==========  =========
tracker largest pole radius                    0.9968      pass
LMS largest pole radius                        0.9910      pass
tone rejection at 10, 30, 40, 50, 150 MHz      -42.5, -51.2, -40.9, -41.7, -37.6 dB   pass
junk in ``din_valid`` gaps reaching w, I, A    0           pass
1 GHz tone: residual jitter line / injected    0.193       pass
1 GHz tone, +100 ppm: residual / injected      0.091       pass
40 MHz tone: residual jitter line / injected   0.488       miss
40 MHz tone, +100 ppm: residual / injected     0.473       miss
40 MHz tone, +100 ppm: standing ``tau``        0.0365      miss
=============================================  ==========  =========

The delay estimate at tones of 30 to 50 MHz is limited by the 10-bit
table. One phase bin (6.1 mrad) is coarser than the phase step of one
sample at 40 MHz (7.4 mrad), so ``tau`` carries up to 0.42 samples of
quantization error and saturates in 57% of vectors. At a 1 GHz tone the
loop removes four fifths of the jitter line. For tones below about
100 MHz, ``TAU_GAIN`` is best left at 0, which keeps the tone removal and
turns off the timing correction. The integrator also has a dead zone:
``di`` rounds to 0 for phase errors below ``2^(KI-24)/a`` rad, which
leaves a standing ``tau`` of 0.036 samples at +100 ppm without noise to
dither it. Both are open items of the design.
