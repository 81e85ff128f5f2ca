Accuracy
========

The adapter's arithmetic is held to two figures, both measured on the reference model (``model/``) by
``tests/test_model.py``. The model is bit exact to :doc:`numerics` and :doc:`solver`, so the figures hold for the
RTL wherever the testbench finds it equal to the model. Run the tests with::

    python3 -m pytest -s tests/test_model.py

The whole file runs in about 7 s. One adaptation takes about 0.1 s in the model.

Stimulus
--------

The transmit signal is a sum of OFDM-like carriers of random QPSK tones, one in each active subband, centred in
the subband and 0.06 of the sample rate wide. Each carrier is at -12 dBFS (power relative to a full-scale complex
sample). The amplifier is a memory polynomial of orders 1, 3 and 5 over four taps, with about 2 dB of compression
at full scale, and its output is scaled to a small-signal gain of one. The feedback is the amplifier output
delayed by the loop delay, and ``CAPTURE_OFFSET`` equals that delay. Every capture uses new data. Both tests use
subbands 0 and 1, ``CG_ITERATIONS`` = 4, ``AVERAGING_SHIFT`` = 2 and ``DIAG_LOAD`` = 64.

Figures
-------

The model error compares the solver's coefficients x with a double-precision solution x* of the same normal
equations (the stored block G plus ``DIAG_LOAD`` on the diagonal, and the stored c). It is measured in the norm of
G, which makes it the error of the fitted model output:

   e = (x - x*)^H G (x - x*) / x*^H G x*

The closed-loop residual is the in-band error of the linearized transmitter. The predistorter (``model/predistorter.py``)
applies each subband's 20 coefficients through the same basis to the transmit signal and adds the change back
through a synthesis bank. The reference is tapped at its output, as :doc:`interface` requires. The residual is the
error between the amplifier output and the transmit signal in subbands 0 and 1 (samples 10 to 255 of each),
relative to the signal, measured on each capture before its adaptation.

===================================================  =============================================  ===============
test                                                 specification's figure                         measured
===================================================  =============================================  ===============
``test_two_band_accuracy_against_double_precision``  e <= -45 dB in both active subbands, in every  -51.5 dB
                                                     adaptation from the fifth on (10 adaptations)
``test_closed_loop_residual_falls_and_stays_down``   the residual is 10 dB below the uncorrected    -35.9 dB after
                                                     residual after every adaptation, and 20 dB     the first,
                                                     below it from the fourth on (8 adaptations)    -45.9 dB from
                                                                                                    the fourth
===================================================  =============================================  ===============

The uncorrected in-band residual of this amplifier is -21.8 dB. The measured column is from
``python3 -m pytest -s tests/test_model.py`` on the committed model.

Two rules of the arithmetic come from these tests. The post-reset clear leaves x(0) = 1.0 in every subband
(the identity, which the predistorter runs before its first coefficient), because four iterations from zero reach
only x(0) near 0.4 and the first adaptation then left the amplifier 8 dB worse than no correction. The term scales
are taken from the diagonal plus ``DIAG_LOAD``, because cross-terms with an empty subband have a diagonal of 0 or
1 and rounded averaging leaves such rows slightly indefinite. With scales from the diagonal alone, the load
saturated in the 16-bit lane view and the solve often stopped. Without the two rules the model measured -19.7 dB
and a closed-loop residual of -13.6 dB after the first adaptation.

Self-checks
-----------

The other tests in the file check the model against itself and against the RTL. Each was seen to fail once on a
bad input, which was then removed.

===========================================================  ============================================  ============================================
test                                                         check                                         seen to fail with
===========================================================  ============================================  ============================================
``test_tone_lands_in_its_subband``                           a tone 0.02 from a subband centre reaches     the DFT sign reversed (the tone lands in the
                                                             that subband with a gain within 0.5 dB and    mirror subband)
                                                             40 dB above the others (measured 0.03 dB and
                                                             67.9 dB)
``test_full_scale_input_saturates_symmetrically``            a -32768 - j32768 input gives terms within    sat16 in place of the symmetric clamp
                                                             plus or minus 32,767
``test_pass_table_covers_every_entry_once``                  115 passes, each Gram and c entry once, at    the last pass left out
                                                             most three distinct terms a pass
``test_pass_sums_match_a_direct_product``                    lane sums of every pass equal a direct        I and Q swapped in the operands
                                                             matrix product
``test_sequencer_pass_table_matches_the_model``              ``adapt_pass_table``, simulated with Icarus,  the model's address of c(19) moved by one
                                                             gives the model's operands, addresses and     word
                                                             flags in every pass
``test_stored_gram_is_hermitian_and_positive_semidefinite``  every stored block of every case has a real   the rejected averaging G - G/2^k + new with
                                                             diagonal and no eigenvalue below -20 sqrt(2)  saturation (``fullscale``, lowest eigenvalue
                                                             (2^(k-1) + 1)                                 -2.5 x 10^9)
``test_committed_cases_match_their_generator``               the committed vectors equal a fresh run of    one digit changed in ``basic/coef_0.hex``
                                                             ``model/make_cases.py``
``test_two_band_accuracy_against_double_precision``          the model error figure above                  one scale for the whole block (-43.6 dB),
                                                                                                           with both changes above applied
``test_closed_loop_residual_falls_and_stays_down``           the closed-loop figure above                  the reference tapped ahead of the
                                                                                                           predistorter (-27.9 dB), with both changes
                                                                                                           above applied
===========================================================  ============================================  ============================================

The eigenvalue bound allows for rounding. A block built from an exact positive semidefinite sum can have
eigenvalues slightly below zero after the rounding to 32 bits and the averaging, by at most the entry error times
the block size. The ``fullscale`` case (five captures at full scale, including a tone that gives complex
off-diagonal entries as large as the diagonal) reaches a diagonal of 2.06 x 10^9 without saturating, with a lowest
eigenvalue of -4.9.

Note that the one-scale check fails only by 1.4 dB, because the warm start from the identity leaves the solver
little to do. The check is therefore weak against small losses of precision in the scaling.
