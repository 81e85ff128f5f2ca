Design review
=============

The plan was reviewed before design work, against the requirements alone. Each finding below was shown with a
concrete failing case, and the plan was changed before the RTL was written. A second
reading of the plan raised the cases numbered S1 to S6. The last column names the test or run that covers each
finding; bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One exponent for a whole Gram block leaves the weakest diagonals at 5 to 6 LSB with two bands at
       -12 dBFS, and the solved model error spreads from -8 to -46 dB over five captures.
     - high
     - A power-of-two scale per term from its diagonal, so that the lanes see G(i,j) 2^(s(i)+s(j)).
     - ``tests/test_model.py`` two-band accuracy test against a double-precision solve, with the threshold in
       :doc:`accuracy`; bench runs ``basic`` and ``workload`` compare every coefficient with the model.
   * - R2
     - A reset of one clock domain in the middle of a packet leaves the parser holding half a header, so a
       payload word is later parsed as a header, and a cut response loses its end.
     - high
     - Framing tracked at both ends from a checked header and its length. A cut command is dropped to its
       declared end, and a cut response is completed with zero words and a ``CUT`` trailer.
     - Bench runs ``reset_tx`` and ``reset_ctl`` cut commands and responses at every word position.
   * - R3
     - After power-up the build averages into undefined Gram contents and the solve warm-starts from undefined
       coefficients, which reach the predistorter. A reset during write-back leaves a block half old.
     - high
     - The four Gram memories and the vector memory are cleared after every ``rst_tx_n`` release, a start is
       refused until the clear ends, and the first build replaces instead of averaging.
     - Bench run ``reset_tx``: access in the first cycle after the reset, a start during the clear, a reset
       during write-back followed by an adaptation checked against the model.
   * - R4
     - The vector memory stacked over a subband memory under G2 leaves a 6.8 um band, closed by any halo, where
       subband traffic reaches the lanes.
     - high
     - The G2 and vector memory column stands over the south centre, clear of the feedback subband memory.
     - ``scripts/check_floorplan.py`` (macro places, halos, the 28 um band) and the first placement's density map.
   * - R5
     - A Gray pointer bounded at 2.5 ns while it advances every 1.017 ns can be sampled with two bits changed.
     - high
     - Every pointer and counter bus is bounded at 1.0 ns, the shorter period of its two clocks.
     - The sign-off ``constrained`` and ``exceptions`` checks on the committed SDC; bench run ``link`` sends
       responses back to back.
   * - R6
     - Averaging as G - G/2^k + new settles at 2^k times one capture and saturates; a constant term of
       -32,768 - j32,768 makes the two-lane sum reach 2^39.
     - medium
     - G + (new - G)/2^k, and basis terms clamped to plus or minus 32,767.
     - Bench run ``fullscale``; ``tests/test_model.py`` asserts that every stored block is positive
       semidefinite.
   * - R7
     - The first element of a new p enters the product before the element that sets its exponent exists, and
       the diagonal words take reads too, so the product takes 210 cycles.
     - medium
     - Exponents predicted from bounds with one guard bit, p^H A p after the product, two solver multipliers.
     - The workload figure ``cg_iteration_cycles`` against the locked goal.
   * - R8
     - No port event marks one CG iteration, so the iteration time cannot be measured.
     - medium
     - A data-independent schedule, and (T(n+1) - T(n))/4 measured from the start packet to the last strobe.
     - Bench run ``workload`` prints the figure and checks that T(n) is linear in n.
   * - R9
     - Subband samples 0 to 9 come from partly filled filters and basis delay lines.
     - medium
     - Gram and cross-correlation are summed over samples 10 to 255.
     - The model, and bench run ``average``, whose captures follow captures of different data.
   * - R10
     - With the read side popping whenever the FIFO is not empty, the release order of two resets leaves extra
       words queued for good.
     - medium
     - The read side starts at a synchronized fill of 4 and then reads every cycle. ``ALIGN_STALE`` is set at
       every FIFO reset.
     - Bench run ``reset_orx`` with both release orders and each side reset alone.
   * - R11
     - ``rst_tx_n`` resets the parser, but the ``clk_ctl`` side learns of it two to three edges later and takes
       words that are then lost.
     - medium
     - ``pkt_in_ready`` falls in the cycle that the reset reaches ``clk_ctl``, and a command cut there is
       dropped to its declared end. The assertion is synchronized in ``clk_ctl`` (see S4).
     - Bench run ``resets_all`` asserts ``rst_tx_n`` at every ``clk_ctl`` phase during a burst.
   * - R12
     - A stopped ``clk_orx`` or a held ``rst_orx_n`` makes the capture wait for ever.
     - medium
     - Bounded waits with an abort and error status, an abort command, and FIFO reset release without a
       handshake.
     - Bench run ``orx_stopped``.
   * - R13
     - The dropped-sample count and the reset synchronizers were missing from the crossing list.
     - medium
     - A Gray-coded counter through a synchronizer, and every crossing listed with its scheme.
     - The sign-off ``crossings`` check.
   * - R14
     - An LVT tree with a scan mux and a clock gate level reaches 346 to 382 ps against 350 ps.
     - medium
     - SLVT clock buffers, muxes and gates, M5 and M6 clock wiring, and a gate on insertion delay after the tree.
     - The skew and insertion script after clock tree synthesis, and the SLVT share script.
   * - R15
     - Lanes, solver and link crowd the north half, with the basis generator far from its memories.
     - medium
     - The basis generator stands in the south centre beside the bank.
     - The first placement's density map and layout picture.
   * - R16
     - A 40 ps clock lead at SS shrinks to 24 ps at FF and leaves SRAM inputs about 16 ps short of hold.
     - medium
     - Lead at most 40 ps at SS, skew counted over every sink, and one or two hold buffers per SRAM input.
     - FF hold at SRAM pins after the tree, and the hold-fix area report by clock domain.
   * - S1
     - A gap in ``fb_valid`` drains a FIFO that stores only valid words, and the latency then shrinks by about
       three words without setting ``ALIGN_STALE``.
     - high
     - The FIFO is written in every ``clk_orx`` cycle, with ``fb_valid`` as a 65th bit, so it never drains
       while both clocks run.
     - Bench run ``fb_gaps``; unit test of ``fb_capture``.
   * - S2
     - With ``ref_data`` taken ahead of the predistorter, the second adaptation fits the feedback to a target
       that it already matches and undoes the correction.
     - high
     - :doc:`interface` requires the tap at the predistorter output.
     - ``tests/test_model.py`` closed-loop test over successive adaptations.
   * - S3
     - A ``rst_orx_n`` pulse during the capture lets a shifted capture be averaged into the Gram and sent.
     - high
     - A FIFO reset, drop or underflow during the capture ends the adaptation with ``FEEDBACK_BROKEN`` before
       anything stored changes.
     - Bench run ``reset_orx``.
   * - S4
     - A foreign reset asserted asynchronously into a running domain clears some pointer bits one cycle before
       others, so the parser can take a word from the wrong entry.
     - high
     - A foreign reset is synchronized on both edges, and a FIFO side clears its pointers only 16 of its own
       cycles after it stops, when the other side has stopped. The minimum reset lengths include this.
     - Bench run ``resets_all`` and the unit test of ``async_fifo``.
   * - S5
     - An 8-entry feedback FIFO started at 4 can be seen full by a writer with a late read pointer, and a
       dropped word shifts all later feedback.
     - medium
     - The feedback FIFO is 16 entries deep, with the start level kept at 4.
     - Bench run ``fb_gaps`` (long run with random phase, ``DROP_COUNT`` stays 0).
   * - S6
     - After ``rst_ctl_n`` alone the ``clk_tx`` side still expects the rest of a cut command, so a later word is
       parsed as a header.
     - high
     - ``rst_ctl_n`` restarts framing on both sides, the ``clk_tx`` side drops a partial command at once, and
       the first word after the reset must be a header.
     - Bench run ``reset_ctl``.
