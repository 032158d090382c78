Arithmetic
==========

Every result of the block is defined here to the bit. The reference model
follows this page, and the RTL must match the model exactly. All values are two's complement unless marked unsigned.

Notation
--------

We write a fixed-point format as Qi.f, with i integer bits including the sign
and f fraction bits, so a 16-bit Q3.12 value v stands for v / 2^12.

Two operations appear at every narrowing:

- ``rhe(x, s)`` shifts the integer x right by s bits and rounds half to even.
  With ``q = floor(x / 2^s)`` and ``r = x - q * 2^s``, the result is q, plus one
  when ``r > 2^(s-1)``, or when ``r = 2^(s-1)`` and q is odd. For s = 0 it is x,
  and for s < 0 it is the exact left shift ``x * 2^-s``.
- ``satN(x)`` clamps x to [-2^(N-1), 2^(N-1) - 1]. ``usatN(x)`` clamps to
  [0, 2^N - 1].

A complex product is formed exactly: ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.
``conj(c + jd) = c - jd``. Narrowing a complex value applies rhe and sat to the
real and imaginary parts alike.

Formats
-------

=========================  ========  =====================================
quantity                   format    notes
=========================  ========  =====================================
coefficient c              Q1.10     12-bit I and Q
amplitude                  unsigned  11 bits, 1024 stands for 1.0
twiddle W                  Q1.14     16-bit I and Q
channel element H          Q3.12     16-bit I and Q, weighted, channel buffers
layer weight w             unsigned  16 bits, Q2.14
loading lambda             unsigned  16 bits, Q4.12
Gram accumulator           40 bits   fraction 24
Gram matrix A              Q11.20    32-bit I and Q, factor store
LDL column value S, E      Q11.20    32-bit I and Q
factor L                   Q3.12     16-bit I and Q
reciprocal mantissa r      unsigned  15 bits, Q1.14, 8192 to 16384
reciprocal exponent n      unsigned  5 bits, 0 to 30
substitution z, u, y       Q7.16     24-bit I and Q
lane accumulator           40 bits   fraction 28 in substitution
staged element             Q1.15     16-bit I and Q, with a row exponent
output element             16 bits   I and Q, with the block exponent
=========================  ========  =====================================

Coefficients
------------

The unpacker turns each reported field into a coefficient. The amplitude
tables are indexed by the report's 4-bit reference amplitude ``ra`` and 3-bit
differential amplitude ``da``::

   REF  = 1024 861 724 609 512 431 362 304 256 215 181 152 128 108 91 0
   DIFF = 1024 724 512 362 256 181 128 91

These are 1024 * 2^(-ra/4) (index 15 reports zero) and 1024 * 2^(-da/2),
rounded to the nearest integer. The 16-PSK phase table gives
``C16[k] = 1024 * cos(2 pi k / 16)`` rounded, built from the quarter wave
1024 946 724 392 0 by symmetry, and ``S16[k] = C16[(k - 4) mod 16]``.

For coefficient k of a report with phase field ``ph``::

   amp = rhe(REF[ra] * DIFF[da], 10)
   c   = sat12(rhe(amp * C16[ph], 10)) + j sat12(rhe(amp * S16[ph], 10))

The strongest coefficient, named by the report's SCI field, is
``1024 + j0`` whatever its own fields hold.

IDFT
----

Subband s of a solve (s = 0 up to the subband count less one) sits at the
frequency unit ``f = (f0 + s * (step + 1)) mod 64``, where f0 and step come
from the configuration. Basis vector m of a report has the delay
``d = (window + m) mod 64``. The twiddle index is ``t = (f * d) mod 64``, and
the twiddle is ``W = COS64[t] - j COS64[(t - 16) mod 64]``.

COS64 is built from the quarter-wave table by symmetry
(``COS64[t]`` is ``Q[t]``, ``-Q[32 - t]``, ``-Q[t - 32]`` and ``Q[64 - t]`` on the
four quarters), with ``Q[k] = 16384 * cos(2 pi k / 64)`` rounded::

   16384 16305 16069 15679 15137 14449 13623 12665 11585
   10394  9102  7723  6270  4756  3196  1606     0

Each selected port of layer l is rebuilt from its M coefficients and scaled
by the layer weight w_l, and every port that the bitmap leaves out is zero::

   H = sat16(rhe(w_l * sum over m of c_m * W_m, 26))

The sum and the product are exact, and H is Q3.12. The weight is applied here
so that the channel buffer holds ``W H`` with ``W = diag(w)``, and neither
the Gram write-back nor the substitution multiplies by it again.

Gram matrix
-----------

The 8 layers of a solve are numbered i = 0 to 7 in the order that the solve
command names their slots, and take the weights w_i of the configuration in
that order. For every i >= j::

   G_ij = sum over ports P = 0..31 of H_i[P] * conj(H_j[P])
   A_ij = sat32(rhe(G_ij, 4))                          (i > j)
   A_ii = sat32(rhe(Re G_ii, 4) + lambda * 2^8)        (imaginary part 0)

G is accumulated in port order with a saturating 40-bit add,
``acc = sat40(acc + term)``, where each term is exact. Since H already holds
the weights, ``A = W G W + lambda I``, with G here the unweighted Gram matrix.

LDL^H factorization
-------------------

A is factored as ``L D L^H`` with L unit lower triangular, column by column,
j = 0 to 7. E holds each column's unscaled values::

   for i = j..7:
       acc_i = A_ij * 2^12 - sum over k = 0..j-1 of E_ik * conj(L_jk)
       S_i   = sat32(rhe(acc_i, 12))
   D_j = Re S_j, raised to 1 if it is below 1, with the pivot flag set
   (n_j, r_j) = reciprocal(D_j)
   for i = j+1..7:
       E_ij = S_i
       L_ij = sat16(rhe(S_i * r_j, n_j + 2))

The column sums are exact (they need at most 52 bits). The imaginary part of
S_j is not used. The floor of one LSB keeps every pivot positive, so a zero
weight with zero loading, or two equal layers, still give a defined result.

Reciprocal
----------

For a pivot 1 <= D < 2^31, ``n = floor(log2 D)`` and the 16-bit mantissa is::

   m = D * 2^(15 - n)                   (n <= 15)
   m = min(rhe(D, n - 15), 65535)        (n > 15)

The seed is read from a 512-entry table at ``idx = (m >> 6) mod 512``, with
``SEED[idx] = 16384 / (1 + (idx + 0.5) / 512)`` rounded to the nearest
integer. One Newton step follows::

   t  = rhe(m * SEED[idx], 15)
   e  = 32768 - t
   r  = min(rhe(SEED[idx] * e, 14), 16384)

The pair (n, r) stands for 1/D = r * 2^-14 * 2^(20 - n).

Substitution
------------

Each port P gives one row of the precoder. With ``h_i = H_i[P]`` (weighted)
the row solves ``A y = h`` through the factors. Lane accumulators saturate at 40 bits
on every add, and the terms are added in the order shown::

   forward, i = 0..7:
       acc = h_i * 2^16
       acc = sat40(acc - L_ik * z_k)       for k = 0, 1, .., i-1
       z_i = sat24(rhe(acc, 12))
   scale, i = 0..7:
       u_i = sat24(rhe(z_i * r_i, n_i - 6))
   back, i = 7..0:
       acc = u_i * 2^12
       acc = sat40(acc - conj(L_ki) * y_k) for k = 7, 6, .., i+1
       y_i = sat24(rhe(acc, 12))

z, u and y are Q7.16. Element (P, l) of the output is y_l of row P, the
conjugate of the MMSE precoder weight ``P = (W H)^H A^-1`` at port P and
layer l.

Since release 1.4 a saturating value sets the clipped status flag (interface
notes, Status capture). A value counts when its real or its imaginary part
saturates, as follows:

- z_i and y_i, when ``rhe(acc, 12)`` lies outside [-2^23, 2^23 - 1], so
  exactly when sat24 changes it.
- u_i, when the lane clamps it. The lane forms the quotient
  ``q = floor(z_i * r_i * 2^(6 - n_i))`` and its round-half-even increment
  separately, and returns 2^23 - 1 for ``q >= 2^23 - 1``, -2^23 for
  ``q < -2^23``, and q plus the increment otherwise.

The clamp gives the same u_i as sat24 of the rounded value, but it counts two
values that are in range: q = 2^23 - 1 with no increment (u_i = 2^23 - 1) and
q = -2^23 - 1 with an increment (u_i = -2^23). A pivot at the floor has
n = 0 and r = 16384, so q = z_i * 2^20, and u_i is clamped as soon as a part
of z_i is 8 LSB or more, or -9 LSB or less.

Row and block exponents
-----------------------

When row P is staged, its exponent is the least count of redundant sign bits
over its 16 parts (I and Q of 8 elements) as 24-bit values, capped at 15. A
value of 0 or -1 has 23. Each part is then narrowed::

   e_row  = min(15, min over parts of redundant sign bits)
   staged = sat16(rhe(v, 8 - e_row))

When all 32 rows of the subband are staged, the block exponent is the least
row exponent, and every part leaves as::

   e_blk = min over rows of e_row
   out   = sat16(rhe(staged, e_row - e_blk))

The part's value is ``out * 2^-(8 + e_blk)``, and e_blk is sent on
``pc_out_exp``.

Saturation
----------

Every clamp written above as sat, min or a floor is listed here, with the
bound at which it acts and whether a legal input can reach it. The legal
inputs are those of the interface notes: weights and loading of 0 to 65535,
M = 1 to 4, exactly 8 selected ports in every report, and any f0, step,
window, phase and amplitude field. The bounds of the coefficient, IDFT,
reciprocal and output rows are enumerated by ``model/check_bounds.py``,
which fails when one of them no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 8 16 16

   * - Unit
     - Value
     - Input
     - Width
     - Acts beyond
     - Legal input reaches it
   * - Coefficients
     - c, each part
     - amp times C16 or S16, 11-bit unsigned by 12-bit signed, within
       2^20, rhe by 10
     - 12
     - -2048, 2047
     - No
   * - IDFT
     - H, each part
     - w_l (16-bit unsigned) times the exact sum of M products c W, each
       part within 16,777,442, rhe by 26
     - 16
     - -2^15, 2^15 - 1
     - Yes, for w_l of 32768 or more
   * - Gram
     - accumulator, each part
     - running sum of H_i conj(H_j) over the ports, terms within 2^31
     - 40
     - -2^39, 2^39 - 1
     - No
   * - Gram
     - A_ij (i > j), each part
     - rhe(G_ij, 4), G_ij within 2^34
     - 32
     - -2^31, 2^31 - 1
     - No
   * - Gram
     - A_ii, real part
     - rhe(Re G_ii, 4) + lambda * 2^8
     - 32
     - 2^31 - 1
     - No (the imaginary part is exactly 0)
   * - LDL^H
     - S_i, each part
     - column sum acc_i, exact in 52 bits, rhe by 12
     - 32
     - -2^31, 2^31 - 1
     - Yes
   * - LDL^H
     - pivot D_j
     - Re S_j
     - 31, unsigned
     - floor of 1
     - Yes
   * - LDL^H
     - L_ij, each part
     - S_i * r_j (46 bits), rhe by n_j + 2
     - 16
     - -2^15, 2^15 - 1
     - Yes
   * - Reciprocal
     - mantissa m (n > 15)
     - rhe(D, n - 15), D of n + 1 bits
     - 16, unsigned
     - 65535
     - Yes, for n = 16 to 29
   * - Reciprocal
     - r
     - rhe(SEED * e, 14), 14-bit seed by an error of 16368 to 16400
     - 15, unsigned
     - 16384
     - No
   * - Substitution
     - forward sum, each part
     - acc - L_ik z_k, products within 2^39
     - 40
     - -2^39, 2^39 - 1
     - Yes, for k >= 1
   * - Substitution
     - z_i, each part
     - rhe(acc, 12) of the 40-bit sum
     - 24
     - -2^23, 2^23 - 1
     - Yes, for i >= 1
   * - Substitution
     - u_i, each part
     - quotient q = floor(z_i r_i 2^(6 - n_i)) and its increment, 24-bit
       z by 15-bit r
     - 24
     - q >= 2^23 - 1 or q < -2^23
     - Yes
   * - Substitution
     - back sum, each part
     - acc - conj(L_ki) y_k, products within 2^39
     - 40
     - -2^39, 2^39 - 1
     - Yes
   * - Substitution
     - y_i, each part
     - rhe(acc, 12) of the 40-bit sum
     - 24
     - -2^23, 2^23 - 1
     - Yes
   * - Output
     - e_row
     - least redundant sign bits over 16 parts, 0 to 23
     - 4, unsigned
     - 15
     - Yes
   * - Output
     - staged part
     - rhe(v, 8 - e_row) of a 24-bit y
     - 16
     - 2^15 - 1
     - Yes, for e_row <= 7
   * - Output
     - out part
     - rhe(staged, e_row - e_blk) of a 16-bit staged part
     - 16
     - -2^15, 2^15 - 1
     - No

Bounds that always hold
~~~~~~~~~~~~~~~~~~~~~~~

Coefficients. The amplitude is at most 1024 (REF[0] and DIFF[0]), and no
entry of C16 or S16 exceeds 1024 in magnitude. A part of ``amp * C16`` is then
within 2^20, and rhe by 10 leaves at most 1024 in magnitude. The SCI
coefficient 1024 + j0 lies in the same range. sat12 never acts, and the
coefficient converter has no clamp for that reason.

Gram. A part of H lies in [-2^15, 2^15 - 1] whatever the weight, because the
weight is applied before sat16. A part of a term (``ac + bd`` or ``bc - ad``)
is therefore at most 2^31 in magnitude. Every report selects exactly 8 ports,
and the IDFT leaves the other 24 at zero, so a Gram sum has at most 8 nonzero
terms and every partial sum lies within 2^34. Even 32 nonzero terms would stay
within 2^36, well below 2^39, so sat40 never acts. After rhe by 4 a part lies
within 2^30. The loading adds at most 65535 * 2^8 on the diagonal, for at most
2^30 + 2^24 - 2^8, so neither sat32 acts. The imaginary part of
``H_i[P] conj(H_i[P])`` is ``ba - ab = 0`` at every port, so the diagonal's
imaginary sum is exactly 0, and A_ii is real without a clamp.

Newton result. From a seed y the step gives ``y (2 - m y)``, which is
``(1 - (1 - m y)^2) / m`` and never exceeds 1/m. Before rounding, r therefore
cannot pass ``2^29 / m``, which is at most 16384. We enumerate all 32768
mantissas with both roundings. r lies in [8192, 16384] and equals 16384 only
for m = 32768 and 32769, so the min never changes a value.

Scale step. The lanes form ``z_i r_i`` in the same 40-bit accumulator as the
sums, as one product from a zero start. r_i is real and at most 2^14, and a
part of z_i is at most 2^23 in magnitude, so a part of the product is within
2^37 and the accumulator's saturation never acts in this step.

Alignment. The shift ``e_row - e_blk`` is never negative. A shift of 0 leaves
the staged part as it is. For a shift k of 1 or more, a staged part in
[-2^15, 2^15 - 1] divided by 2^k lies in [-2^14, 2^14 - 2^-k] and rounds to at
most 2^14 in magnitude, so sat16 never acts.

Clamps that legal inputs reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

IDFT. A part of ``c W`` reaches 16,777,442, a little above 2^24, since the
magnitudes of c and W can exceed 1024 and 16384 slightly. The fields of each
basis vector are free, so we enumerate the largest sum over f, window and M.
A positive part saturates from w_l = 65535 for M = 2, 43690 for M = 3 and
32768 for M = 4, and a negative part from 43691 for M = 3 and 32769 for
M = 4. No weight saturates M = 1. The clamp therefore needs a weight of 2.0
or more and a port whose basis terms add in phase. At f = 0 with every field
of a port at ra = 0, da = 0 and phase 0, each term is exactly 2^24, and
H = w_l for M = 4.

LDL^H column value. Column 0 gives S_i = A_i0 exactly. Later columns subtract
``E_ik conj(L_jk)``, with parts of L up to 8 and of E up to 2^31, so S can pass
2^31. This needs factors that saturate and no longer cancel the column, after
which the error grows from column to column. It takes a near-singular Gram at
low loading. The model reaches it with eight layers rebuilt from one report,
with weights alternating between 1024 and 65535 and a loading of 64 or less.

Pivot floor. Re S_j is below 1 when column j has nothing left over. A zero
weight with zero loading gives A_jj = 0. Two layers from the same report with
equal weights and zero loading leave rounding noise of either sign. With
unequal copies, saturated factors can drive Re S_j far below zero, and the
model shows this with a loading of up to 64 as well.

Factor. L_ij saturates when a part of S_i / D_j reaches 8. A pivot at the
floor has n = 0 and r = 16384, so ``L = sat16(S_i * 2^12)`` saturates as soon
as a part of S_i is 8 or more, or -9 or less. Otherwise it needs a layer more
than eight times stronger than the residual of the pivot's layer, such as a
weak layer (w_j below w_i / 8) ahead of a stronger one rebuilt from the same
report, at low loading.

Mantissa. For n > 15, ``rhe(D, n - 15)`` is 2^16 exactly when
D >= 2^(n+1) - 2^(n-16), so the min acts on the top 2^(n-16) values of each
exponent, from D = 131071 for n = 16 to [2^31 - 2^14, 2^31 - 1] for n = 30.
Without it the table index would wrap to 0. The pivot never exceeds A_jj,
because each term subtracted from it, ``Re E_jk Re L_jk + Im E_jk Im L_jk``,
is zero or positive (every part of L has the sign of the same part of E). D is
thus at most 2^30 + 2^24 - 2^8, and the window of n = 30 is out of reach.
Column 0 alone reaches the other windows, since ``D_0 = rhe(Re G_00, 4) +
lambda * 2^8`` can be placed in any of them by the weight of layer 0 and the
loading. For example, eight ports at 32767 + j32767 (M = 4, phase 2, f = 0,
w_0 = 65535) and lambda = 224 give D_0 = 2^30 - 2^13 + 1 with n = 29.

Substitution. The first forward subtraction cannot saturate, since
z_0 = 16 h_0 lies within 2^19 and a part of L_i0 z_0 within 2^35. A later
product reaches 2^39 in a part once L and z are near full scale, and a
single product can then saturate either 40-bit sum. The quotient of u is
about ``z_i / D_i`` in value (``u = z 2^20 / D`` in integers), so u is clamped
once a part of that ratio reaches 128. All five clamps follow from small
pivots and saturated factors, that is from zero or low loading with a weak,
repeated or nearly dependent layer. The pattern given for the column value
reaches all of them in the model.

Row exponent. The cap of 15 acts on every row whose parts all lie in
[-128, 127], for example the zero row of a port that no layer selects. It only
limits the left shift of staging to 7, which is exact.

Staging. In a row with exponent e_row every part lies in
[-2^(23 - e_row), 2^(23 - e_row) - 1]. For e_row >= 8 the shift is zero or to
the left, and the result fits 16 bits. For e_row <= 7 the low end maps to
-2^15 exactly, but a part of 2^(23 - e_row) - 2^(7 - e_row) or more rounds up
to 2^15 and is clamped to 2^15 - 1. The clamp thus acts on the top
2^(7 - e_row) values of the range, 128 values for e_row = 0 down to the single
value 65535 for e_row = 7. A y saturated at 2^23 - 1 gives e_row = 0 and is
always clamped here. An unsaturated part can land in the window as well.
