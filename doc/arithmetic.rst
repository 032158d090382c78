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
