Solver
======

``cg_solver`` solves the normal equations of one subband, G x = c, by conjugate gradient on the 20 x 20
Hermitian block stored in that subband's Gram memory. It starts from the coefficients stored there, runs the
programmed number of iterations, writes the new coefficients back and sends them on the coefficient port. The
multiplications of the matrix-vector product and of the vector reductions run on the lanes of ``mac_array``. The
solver itself holds the sequencer, the residual and direction register files, two 16 x 16 multipliers, the
reciprocal and the exponent logic.

Every step below is an integer operation, and the reference model (``model/solver.py``) follows it exactly. The
RTL must give the same bits in every coefficient, in ``solve_stopped``, in every word that it writes to the vector
memory, and in the cycle of every port event.

Conventions
-----------

The conventions of :doc:`numerics` hold. In addition:

* ``len(v)`` is the number of bits that v needs beside its sign, so that -2^len(v) <= v < 2^len(v). It is the bit
  length of v for v >= 0 and of NOT v for v < 0. For a complex value it is the larger of the two parts, and for a
  vector the largest over its elements.
* ``round(v, k)`` is v 2^k for k >= 0, and (v + 2^(-k-1)) >> -k for k < 0 (round half up).
* ``clip(k, lo, hi)`` limits a shift count k to lo to hi. Every shift count in the solver is limited this way,
  with the limits given at each step. A lower limit changes nothing, because a larger right shift gives zero as
  well. Where an upper limit changes a result, its step says so.
* ``sat16(v)`` and ``sat32(v)`` limit v symmetrically to plus or minus 32,767 and plus or minus 2^31 - 1, so that
  every operand can be negated.
* A vector is held as integer mantissas with one shared exponent: element i has the value V(i) 2^e.
* ``norm(v)`` turns a positive integer into a mantissa m in 2^14 to 2^15 - 1 and an exponent: with L = bit length
  of v, m = v >> (L - 15) for L >= 15 (truncated) and m = v << (15 - L) otherwise, and the exponent is L - 15. For
  v <= 0, norm gives m = 2^14 and exponent 0, and the solve is stopped (see `Stopping`_).

Exponents are 12-bit signed numbers. The model checks that every exponent stays in that range.

Inputs and the scaled system
----------------------------

The solve reads the subband's Gram memory as :doc:`numerics` lays it out: G(i, j) for i <= j, c(i), the stored
coefficients x(i) and the term scales s(i). The solver uses the low four bits of each 6-bit scale field as a
signed number, which holds every scale in -8 to 7. The iteration count n (``CG_ITERATIONS``, 1 to 15) and the
diagonal load (``DIAG_LOAD``) come from the register file.

With S = diag(2^s(i)) the solver works on the scaled system A y = b, where A = S G S, b = S c and x = S y.
The lanes see A as 16-bit complex entries, formed from each Gram word as it is read:

* Gl = G(i, j), with ``DIAG_LOAD`` added to the real part when i = j (33 bits)
* A(i, j) = sat16(round(Gl, s(i) + s(j))), each part on its own

The imaginary part of a diagonal word is used as stored. Numerics makes it zero.

Coefficient format
~~~~~~~~~~~~~~~~~~

A coefficient X(i) is 32-bit signed I and Q with 24 fraction bits: x(i) = X(i) / 2^24, so coefficients lie within
plus or minus 128. Gram words 230 to 249 and ``coef_value`` hold X(i) with I in bits 31:0 and Q in bits 63:32.
Gram word 252 is reserved. The solver never reads or writes it, so it keeps the zero of the post-reset clear.

Vectors
~~~~~~~

=============  ============================================  ===================================================
vector         held as                                       where
=============  ============================================  ===================================================
r, residual    R(i), 32-bit I and Q, exponent er             residual register file, 20 x 64 bits
p, direction   P(i), 16-bit I and Q, exponent ep             direction register file, 20 x 32 bits
q = A p        Q(i), exact sums of at most 37 bits           recirculation store of ``mac_array``
x              X(i), 32-bit I and Q, 24 fraction bits        vector memory, words 0-19
=============  ============================================  ===================================================

The lanes and the solver multipliers only ever see p at 16 bits, so the direction is kept at 16 bits and formed
at once in that width. A vector is given to the lanes as 16-bit mantissas taken at its own largest element:

* lane(V) = sat16(round(V(i), -k)) with k = max(len(V) - 15, 0), at exponent e + k

Forming lane(V) needs len(V), so it is used only where the whole vector exists before its first element is
needed: for q after the product and for r after its update. Where a vector is streamed into the next step as it is
formed, its exponent is predicted from bounds known before the elements exist, with one guard bit. This is the
case for p and for r.

Warm start
----------

1. Read the scales (words 250 and 251), then x (words 230 to 249), then c (words 210 to 229). Copy each x word to
   vector memory word i. Form mz = max over i of (len(X(i)) - s(i)) and mb = max over i of (len(c(i)) + s(i)).
2. Form the start vector y0 = S^-1 x on 16 bits, streamed into the first product as its direction:
   P(i) = sat16(round(X(i), clip(15 - mz - s(i), -32, 15))), at exponent ep = mz - 39.
3. Form W = A P on the lanes (see `Product`_).
4. Form the residual r0 = b - A y0 at the exponent er = max(mb - 30, len(W) + ep - 30, ep):
   R(i) = sat32(round(c(i), clip(s(i) - er, -32, 30)) - round(W(i), clip(ep - er, -38, 0))).
5. Form rr (see `Residual norm`_). Write the record word of iteration 0.
6. Stream the first direction p = r into the first product (see `Direction`_, with beta = 0).

The first x is kept exactly in the vector memory. Only the residual sees y0 rounded, and that rounding is
corrected by the iterations like any other residual.

Iteration
---------

Iteration k, for k = 1 to n, runs these steps.

Product
~~~~~~~

Q = A P is formed exactly on the lanes. The Gram memory gives one triangle word per cycle, 210 reads in word
order (row by row), and each word is used twice. Word (i, j) gives A(i, j) P(j) into row i on lanes 0 to 3, and for
j > i it gives conj(A(i, j)) P(i) into row j on lanes 4 to 7. Row i adds up in the row accumulators. The mirrored
products add into the recirculation store, one entry a row, where row j collects its lower-triangle part until
its own diagonal word arrives. This is the strip partitioning of a matrix-vector product over a linear array
("Trends in systolic and cellular computation", section on partitioning), with the strip as wide as the eight
lanes. Each result is at most 20 x 2 x 32,767^2 < 2^36 in magnitude, so the 40-bit sums are exact.

While the product runs, the solver applies the step of the previous iteration to x (see `Coefficient update`_)
and forms the reciprocal of the previous rr for the next beta.

Step length
~~~~~~~~~~~

1. q16 = lane(Q), at exponent eq = ep + k, where k is the shift of lane().
2. pAp = sum over i of (P_I(i) q16_I(i) + P_Q(i) q16_Q(i)), formed after the product from the complete q.
3. (dm, de) = norm(pAp), y = recip(dm) (see `Reciprocal`_).
4. (am, ae) = norm(rrm y), with rr = rrm 2^rre from the residual norm.
5. alpha = am at exponent ea = rre - 29 - de - ep - eq + ae. If the solve is stopped, am is replaced by 0.

Residual update
~~~~~~~~~~~~~~~

For k < n, r = r - alpha q on 32-bit mantissas, with both operands shifted only to the right:

* er' = max(er + max(len(R) - 30, 0), ea + eq)
* R(i) = sat32(round(R(i), clip(er - er', -32, 0)) - round(am q16(i), clip(ea + eq - er', -32, 0))), then er = er'

The lanes form the eight products am q16 for four elements a cycle.

Residual norm
~~~~~~~~~~~~~

r16 = lane(R) with shift kr, rr = sum over i of (r16_I(i)^2 + r16_Q(i)^2), (rrm, m) = norm(rr) and
rre = m + 2 (er + kr). The lanes form it for four elements a cycle.

Direction
~~~~~~~~~

For k < n, beta = rr / rr_old: (bm, be) = norm(rrm y_old), with y_old = recip(rrm_old) of the previous rr, and
eb = rre - 29 - rre_old + be. The new direction is streamed element by element into the next product, so its
exponent comes from bounds:

* ep' = max(er + len(R), eb + ep + 15 + len(P)) + 1 - 15
* P(i) = sat16(round(R(i), clip(er - ep', -32, 14)) + round(bm P(i), clip(eb + ep - ep', -32, 0))), then ep = ep'

The first direction of the warm start uses ep' = er + len(R) + 1 - 15 and no beta term. The products bm P(i) are
formed on the two solver multipliers.

Coefficient update
~~~~~~~~~~~~~~~~~~

The step of iteration k is applied to x during the product of iteration k + 1, and the step of the last iteration
after its step length:

* X(i) = sat32(X(i) + round(am P(i), clip(ea + ep + 24 + s(i), -32, 8))), with am, ea and ep of iteration k

A shift left of more than 8 would put the step of the largest element far outside the coefficient range. It is
limited to 8, so such a step saturates x. The products am P(i) are formed on the two solver multipliers, from the
copy of P that each direction stream writes into the vector memory.

Reciprocal
~~~~~~~~~~

recip(d) takes d in 2^14 to 2^15 - 1 (the value d 2^-14 in 1 to 2) and gives y with y d close to 2^29. The seed
comes from a 32-entry table addressed by the five bits below the leading one, d[13:9]:

* T(k) = round(2^21 / (65 + 2k)), the reciprocal at the middle of the interval (T(0) = 32,264, T(31) = 16,513)

Two Newton-Raphson steps follow, each on the solver multiplier:

* t = d y
* e = (2^30 - t + 2^14) >> 15, the factor 2 - d y at 2^14
* y = sat16((y e + 2^13) >> 14)

The result is good to about one unit in the last place, at 16 bits.

Stopping
--------

A pAp of zero or less, or an rr of zero, stops the solve. From the step length of that iteration on, am is 0, so x
no longer changes. Steps already taken are kept, and the step of the iteration before the stop is still applied.
The schedule runs on unchanged for the programmed iterations, and ``solve_stopped`` is high with ``solve_done``. It
stays high until the next ``solve_start``.

Write-out
---------

After the last step length the final coefficient update runs, and each new X(i) is written to vector memory word
i, to Gram word 230 + i, and out on the coefficient port with ``coef_index`` = 20 x subband + i, terms 0 to 19 in
order. ``solve_done`` follows the last coefficient.

Vector memory
-------------

``u_vec`` holds the solver's working vectors. Each solve overwrites the x copy and the direction buffer of each
iteration that it runs. A solve of n iterations rewrites record words k = 0 to n - 1 of its subband and leaves
the rest of that subband's record as it was.

=======  ============================================================================================
word     contents
=======  ============================================================================================
0-19     x working copy, X(i) as in the Gram memory
20-39    direction buffer 0: P(i) of odd iterations k, I in bits 15:0, Q in bits 31:16, upper bits 0
40-59    direction buffer 1: P(i) of even iterations k
64-127   residual record, word 64 + 16 x subband + k for k = 0 to n - 1: rrm of rr before iteration k + 1
         in bits 15:0, rre sign-extended in bits 31:16, the stopped flag at that point in bit 32 (set also
         when this record's own rr stopped the solve), upper bits 0
=======  ============================================================================================

The Gram memory is read every cycle of a product, so x is updated in the vector memory during the next product
(read x, read P, write x), and the single port of the vector memory is free for that once the direction stream
has written its copy of P. The cross-correlation vector is read straight from the Gram memory in the warm start,
so it has no copy.

Schedule
--------

The schedule does not depend on the data. Cycle 0 is the cycle in which ``solve_start`` is high.

=========  =====================================================================================
cycles     warm start
=========  =====================================================================================
1-42       Gram reads of words 250, 251, 230 to 249 and 210 to 229
43-262     start vector streamed from the vector memory into the product of W
265-290    start residual (c from the Gram memory, W from the store)
291-304    rr of the start residual on the lanes
295        first Gram read of the product of iteration 1, with the first direction streamed in
=========  =====================================================================================

The product of iteration k starts in cycle 295 + 280 (k - 1), and ``solve_done`` is high in cycle
616 + 280 (n - 1). One iteration at 8 lanes therefore takes 280 cycles, against the specification's bound of
1,600 / 8 + 100 = 300. The table counts from the first Gram read of the product.

==================================================================  ==========  ========
step, with its pipeline                                             cycles      length
==================================================================  ==========  ========
210 Gram reads, 2-cycle SRAM latency, scaling, lanes, store         0-219       220
largest q element, shift of lane(q)                                 220         1
pAp on the lanes, 4 elements a cycle, adder tree                    221-233     13
reciprocal (normalize, seed, two Newton-Raphson steps), alpha       234-250     17
residual update, 4 elements a cycle                                 251-262     12
residual norm on the lanes                                          263-275     13
normalize rr, beta                                                  276-279     4
next product starts, its direction streamed into row 0              280         0
total                                                                           280
==================================================================  ==========  ========

The exponent of the next direction is formed in its first two cycles. The coefficient update of the previous
iteration (cycles 26 to 94), the record write (cycle 100) and the reciprocal of the previous rr (cycles 109 to
122) all fall inside the product. Row 0 of the next product needs P(j) six cycles after its read of word (0, j),
which is when the direction stream delivers it, so the stream adds no cycles. The last iteration ends with the
final coefficient update in cycles 252 to 320 instead of the residual update.

At the ports, T(n + 1) - T(n) in the measurement of :doc:`interface` is four iterations, one for each subband.

Lane interface
--------------

``cg_solver`` drives the lanes of ``mac_array`` in three solve modes besides the build mode. Every signal is
driven from a register. Cycle t below is the cycle in which the operands are at the multiplier inputs. The solve
modes are written for ``LANES`` = 8, the only value that the design supports. Each lane
multiplier takes two cycles, the pair pre-adder one and the accumulator one, so products are accumulated in cycle
t + 3.

The lanes do not select their operands by mode. Each operand bus (``lane_gram``, ``lane_row``, ``lane_mirror``,
``lane_u``, ``lane_v`` and ``lane_factor``) must be zero in every cycle in which its mode does not use it, the q16
group is zero outside the cycle in which it reaches the multipliers, and ``basis_gen`` drives the build operands to
zero whenever ``op_valid`` is low. The lanes then OR their sources together, which keeps the mode signals, with
hundreds of loads each, out of the multiplier stage. The store is read one stage ahead of the accumulator and
written one cycle after it, from the mirror accumulators, which take a finished row in the cycle that writes it.
An entry formed one or two cycles before is forwarded from them (row 19 reads its entry in the cycle after row 18
has formed it).

=======================  ===  ====  ===============================================================================
signal                   dir  bits  function
=======================  ===  ====  ===============================================================================
``lane_product``         in   1     a product element is at the multiplier inputs
``lane_diagonal``        in   1     the element is on the diagonal (its mirrored product is dropped)
``lane_first_row``       in   1     the element is in row 0 (the store entries start from zero)
``lane_flush``           in   1     no element; the row sums of row 19 go to the store in cycle t + 4
``lane_index``           in   5     column j of the element, or the store entry of a read
``lane_gram``            in   32    A(i, j), complex 16-bit
``lane_row``             in   32    P(j)
``lane_mirror``          in   32    P(i)
``lane_group_read``      in   1     read store entries 4g to 4g + 3; their q16 reach the multipliers 3 cycles later
``lane_group``           in   3     group g, with ``lane_group_read``
``lane_shift``           in   5     shift k of lane(q), used one cycle after ``lane_group_read``
``lane_dot``             in   1     a reduction group is at the multiplier inputs
``lane_dot_first``       in   1     the first group of a reduction (accumulators start from zero)
``lane_dot_store``       in   1     the second operand comes from the store (q16), not read by the lanes
``lane_scale``           in   1     the products ``lane_factor`` x q16 of the read group are formed, not read
``lane_factor``          in   16    alpha mantissa am
``lane_u``               in   128   four complex 16-bit first operands (P or r16), element 4g + e in bits 32e + 31:32e
``lane_v``               in   128   four complex 16-bit second operands (r16)
``lane_read``            in   1     read store entry ``lane_index`` onto ``lane_read_data`` in the next cycle
``lane_magnitude``       out  40    OR of (v XOR its sign) over every row sum written since the product began
``lane_dot_sum``         out  40    the reduction, valid from cycle t + 6 of its last group until the next
``lane_products``        out  256   eight products, lane l in bits 32l + 31:32l, valid in cycle t + 2 only
``lane_read_data``       out  80    store entry, real part in bits 39:0, imaginary in 79:40
=======================  ===  ====  ===============================================================================

In the product, lane l multiplies (A_I, P_I(j)), (A_Q, P_Q(j)), (A_I, P_Q(j)), (A_Q, P_I(j)) for l = 0 to 3 and
the same with P(i) for l = 4 to 7. Pair 0 takes the difference of its two products and pair 1 the sum, giving the
row term. Pair 2 takes the sum and pair 3 the difference, giving the conjugated mirror term. The row accumulators
start from store entry i on the diagonal word and write their sum to entry i - 1 in that cycle, which is free of
mirrored products. In a reduction, pair e forms u_I v_I + u_Q v_Q of element 4g + e, and the four pair
accumulators are added in two more cycles. In the scale mode lane 2e forms am q16_I and lane 2e + 1 forms
am q16_Q of element 4g + e.

Build mode
~~~~~~~~~~

In the build, lanes 0 to 3 form conj(u0) v0 and lanes 4 to 7 conj(u1) v1 of each cycle in which ``op_valid`` is
high. ``op_first`` starts the accumulators from zero. ``sum_valid`` is high four cycles after the ``op_last``
cycle, and ``sum0`` and ``sum1`` then hold the exact sums until three cycles after the next ``op_first``. A solve
and a build never overlap.

Ports
-----

``cg_solver`` has the ports that :doc:`units` lists. The four Gram read buses are ``gram0_rdata`` to
``gram3_rdata``, and ``gram_select`` is one-hot for ``solve_subband`` in every cycle with a request.

=======================  ===  ====  =================================================================================
port                     dir  bits  function
=======================  ===  ====  =================================================================================
``solve_start``          in   1     pulse, starts a solve of ``solve_subband`` with ``iterations`` and ``diag_load``
``solve_subband``        in   2     sampled with ``solve_start``
``iterations``           in   4     1 to 15, sampled with ``solve_start``
``diag_load``            in   31    sampled with ``solve_start``
``solve_done``           out  1     pulse, cycle 616 + 280 (n - 1)
``solve_stopped``        out  1     level, valid with ``solve_done`` until the next ``solve_start``
``coef_valid``           out  1     pulse for each coefficient
``coef_index``           out  7     20 x subband + term
``coef_value``           out  64    X(i)
=======================  ===  ====  =================================================================================

``mac_array`` must be clocked during a solve, so ``lanes_clk_en`` is held with ``solver_clk_en``. The solver
ignores ``solve_start`` while a solve runs.

Accuracy
--------

The arithmetic follows conjugate gradient in floating point to within the rounding of 16-bit operands. On random
blocks with a condition number near 10^4 the error e = x - x* against a double-precision solve of the same stored
block, measured as e^H G e / x*^H G x*, tracks a floating-point solve with the same warm starts to within 1 dB over
the first adaptations, and settles near -67 dB, which is the limit set by 16-bit scaled Gram entries. The
specification's figure for the two-band case is given in :doc:`accuracy`.

The reference model provides ``solve(gram_words, iterations, diag_load, subband, vec_words)``, which returns the
20 coefficient words, the stopped flag and the solve's length in cycles, and ``reference_solve(gram_words,
diag_load)``, the double-precision solution.
