Numerics
========

This page defines every arithmetic step from the captured samples to the stored Gram block, bit for bit. The
reference model (``model/``) follows it exactly, and the RTL must give the same bits. The solver's arithmetic is
given in :doc:`solver`.

Conventions: all values are two's complement integers. ``a >> n`` is an arithmetic shift right (floor division
by 2^n). ``sat16(v)`` limits v to -32,768 to 32,767, and ``clamp(v)`` limits v to -32,767 to 32,767 (the
symmetric clamp). A complex value is a pair (I, Q) and every operation on it is done on each part unless stated.

Analysis bank
-------------

A stream is the 1,024 captured samples x(0) to x(1023) of one capture, with x(n) = 0 for n < 0. Raw word w holds
x(4w) to x(4w + 3), sample 4w + i in bits 32i + 31 to 32i.

The prototype has 32 taps h(0) to h(31), with h(k) = P(k) for k < 16 and h(k) = P(31 - k) for k >= 16, where
P(0) to P(15) are the ``PROTOTYPE`` registers (Q1.15, 16-bit signed). The default taps are a Hamming-windowed
sinc with its cut-off at a quarter of the Nyquist frequency, scaled to a DC gain of exactly 1 (the 32 taps sum to
32,768):

=====  ======  ======  ======  ======  ======  ======  ======  ======
k      0       1       2       3       4       5       6       7
P(k)   -21     -60     -84     -52     78      273     387     221
k      8       9       10      11      12      13      14      15
P(k)   -301    -974    -1305   -731    1017    3642    6306    7988
=====  ======  ======  ======  ======  ======  ======  ======  ======

For each block m = 0 to 255 the window is w(i) = x(4m + 3 - i), i = 0 to 31, so the first 7 blocks see zeros
for samples before the capture. The four polyphase sums and the four-point DFT are exact:

* v(p) = sum over k = 0..7 of h(4k + p) w(4k + p), for p = 0..3 (complex times real, exact)
* Y(b) = sum over p = 0..3 of v(p) (-j)^(b p), for b = 0..3, where multiplying (I, Q) by -j gives (Q, -I)
* y_b(m) = sat16((Y(b) + 2^14) >> 15)

Subband word m holds y_0(m) to y_3(m), subband b in bits 32b + 31 to 32b. The reference and the feedback streams
are analysed alike, into the reference and feedback subband memories.

Basis terms
-----------

For subband b and time index m, with u_c(n) the feedback subband-c sample at index n and subband indices taken
modulo 4:

* e2_c(n) = min((I^2 + Q^2) >> 15, 32767), the envelope of u_c(n)
* e4_c(n) = (e2_c(n) e2_c(n)) >> 15
* eo_b(n) = min(e2_{b+1}(n) + e2_{b+2}(n) + e2_{b+3}(n), 32767), the envelope of the other three subbands
* mul(u, f) = clamp((u f + 2^14) >> 15) for a complex u and a real f

======  =====================================  ======================================
term k  value                                  with
======  =====================================  ======================================
0-3     clamp(u_b(m - d))                      d = k
4-7     mul(u_b(m - d), e2_b(m - d))           d = k - 4
8-11    mul(u_b(m - d), e4_b(m - d))           d = k - 8
12-14   mul(u_b(m), e2_c(m))                   c = b + k - 11
15-17   mul(u_b(m - 1), e2_c(m - 1))           c = b + k - 14
18-19   mul(u_b(m - d), eo_b(m - d))           d = k - 16
======  =====================================  ======================================

The target is d(m) = clamp(r_b(m)), where r_b(m) is the reference subband-b sample at index m. Every term and
the target therefore lie within plus or minus 32,767.

Gram block
----------

A build of subband b sums over m = 10 to 255 (246 samples), leaving out the filter and basis start-up:

* S(i, j) = sum of conj(t_i(m)) t_j(m), for 0 <= i <= j <= 19
* S(i, c) = sum of conj(t_i(m)) d(m), for 0 <= i <= 19

where conj(a) b has real part aI bI + aQ bQ and imaginary part aI bQ - aQ bI. Each product is at most 2^30 in
magnitude and each sum of two lane accumulators stays below 2^39, so the sums are exact in 40-bit lanes.

Write-back rounds each sum to 32 bits, new = (S + 128) >> 8, and averages it into the stored value G:

* the first build of a subband after the post-reset clear stores G = new
* every later build stores G + ((new - G + r) >> k), with k = ``AVERAGING_SHIFT`` and r = 2^(k-1) for k > 0,
  r = 0 for k = 0, computed without overflow (34 bits)

The stored value settles at one capture's Gram, so nothing saturates.

Term scales
~~~~~~~~~~~

After the build each term i gets a power-of-two scale s(i) from its loaded diagonal D = real part of G(i, i)
plus ``DIAG_LOAD``: with L the bit length of D (L = 0 for D <= 0), s(i) = max((15 - L) >> 1, -8), which lies in
-8 to 7. The limit binds only for a loaded diagonal of 2^31 or more, whose scaled value then saturates.
The load is counted because the solver adds it to the diagonal before scaling, and a scale taken without it lets
the load of a weak term saturate in the 16-bit lane view. Then
D 2^(2 s(i)) lies below 2^15, and so does every off-diagonal entry scaled by 2^(s(i) + s(j)).

Gram memory word map
--------------------

Each word is 64 bits, I in bits 31:0 and Q in bits 63:32.

=======  =====================================================================================
word     contents
=======  =====================================================================================
0-209    G(i, j) for i <= j, row by row, at 20 i - i (i - 1) / 2 + (j - i)
210-229  c(i) = G(i, c), at 210 + i
230-249  coefficient x(i), at 230 + i (format in :doc:`solver`); the post-reset clear leaves x(0) = 1.0
         (word 230 = 2^24) and every other word zero
250      s(0) to s(9), s(q) in bits 6q + 5 to 6q as a 6-bit signed number
251      s(10) to s(19), likewise
252      reserved, zero
=======  =====================================================================================

Build passes
------------

Eight lanes form two complex entries per pass, four lanes an entry. A pass streams m = 10 to 255 and needs at
most three distinct basis terms and the target, so the basis generator forms three terms a cycle. Entries are
paired within a row, and the cross-correlation entries of the even rows are paired across rows, which gives 115
passes:

* row i even: (i, i) with (i, i + 1), then (i, i + 2) with (i, i + 3), up to (i, 18) with (i, 19)
* row i odd: (i, i) with (i, i + 1), and so on, the last pair being (i, 19) with (i, c)
* after rows 2, 6, 10, 14 and 18: (i - 2, c) with (i, c)

Passes run row by row, i = 0 to 19, with each cross-row pair right after the row that completes it. A pass is
given as four operand selectors (u0, v0, u1, v1), where an entry (i, j) is u = t_i, v = t_j and an entry (i, c)
is u = t_i, v = d. The pass forms conj(u0) v0 and conj(u1) v1.
