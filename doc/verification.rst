Verification
============

Grackle-DPD is verified at its ports by one self-checking testbench, ``tb/grackle_dpd_tb.sv``. It was written
from :doc:`interface` and :doc:`numerics` and from the reference model's vectors in ``tests/cases``, without
reference to the RTL beyond its port list. Every check is made at the top-level ports. The bench neither reaches
inside the design nor overrides its parameters.

Top-level testbench
-------------------

Running it
~~~~~~~~~~

The bench runs under Verilator once for each entry of ``bench.plusargs`` in ``design.json``. Each run is selected
by ``+test=NAME``, takes ``+seed=N`` for its random choices (1 by default), and takes the ``clk_tx`` period from
``+period_ns``. A run passes when its last line is ``BENCH PASS``. To build once and run every entry, use::

    tb/run.sh              # all runs
    tb/run.sh basic link   # some runs

The script builds into ``build/bench/``, writes one log per run there, and prints each verdict with its processor
time. The sign-off check ``signoff run signoff/grackle_dpd.toml --only bench`` builds and runs the same entries.

Structure
~~~~~~~~~

``clk_tx`` runs at the period given, ``clk_orx`` at the same period with a phase drawn from the seed, and
``clk_ctl`` at 400 MHz with its own drawn phase. ``scan_clk``, ``scan_en`` and ``test_mode`` stay low. Every reset
edge is moved at least 6 ps away from every clock edge, so that no reset changes in the time step of an edge.

The bench models the control fabric. Command words wait in a queue and are offered on ``pkt_in`` with optional
idle cycles. A single process takes response words from ``pkt_out``, with optional stalls of
``pkt_out_ready``, and checks each response as it arrives: the check byte of header and trailer, the opcode, the
tag and the address copied from the command, the length, and the zero low byte of the trailer. Responses must come
in command order. After ``rst_tx_n``, a command taken before the reset may lose its response or get one completed
with ``CUT``, and a command cut by the reset must get none. After ``rst_ctl_n`` the fabric is reset too and drops
its own queue.

The reference and feedback words of a model case are driven as ``tests/cases/README.rst`` describes: the
reference from 100 ``clk_tx`` cycles after the start packet is taken, the feedback the case's lead later. Other
runs drive counter-coded streams, in which every sample carries its own index, so that the raw capture memories
show exactly which samples were taken.

Every coefficient strobe is compared with the model's ``coef_<a>.hex``, in address order, and any strobe outside
an adaptation is an error. After each adaptation ``STATUS`` must show ``DONE``, no error bit, ``STEP`` 0 and the
model's ``SOLVE_STOPPED`` bits, and ``ADAPT_COUNT`` must have risen by one. While an adaptation runs, ``STATUS``
is polled and ``STEP`` must follow the order 1, 2, 3, 4, 8, 5, 9, 6, 10, 7, 11. Memories are compared through
``DEBUG_SELECT`` and ``DEBUG_DATA0`` to ``DEBUG_DATA3``, with four reads in flight.

Rules checked in every run
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================================  ===============================================
rule                                                              checked at
================================================================  ===============================================
``pkt_in_ready`` low from the second ``clk_ctl`` edge after       every ``clk_ctl`` edge while the reset is low,
``rst_ctl_n`` asserts, and from the fourth after ``rst_tx_n``     and the first edge after its release
asserts (the reset takes effect at the first and third edge)
``pkt_out_valid`` low while ``rst_ctl_n`` is low                  from the second ``clk_ctl`` edge after assertion
``pkt_out_valid`` and ``pkt_out_data`` held until the word is     every ``clk_ctl`` edge outside ``rst_ctl_n``
taken
``coef_strobe`` low during ``rst_tx_n``                           every ``clk_tx`` edge after the first low one
no unknown value on ``pkt_in_ready``, ``pkt_out_valid``,          every edge after the first reset (Verilator is
``coef_strobe``, nor on data that is valid                        two-state, so this only acts in a four-state
                                                                  simulator)
the run ends before its watchdog (150 to 900 us)                  simulated time
================================================================  ===============================================

Runs
~~~~

=============  ====================================================================================  ==============
run            what it does and checks                                                               covers
=============  ====================================================================================  ==============
workload       three adaptations back to back on the same data at ``CG_ITERATIONS`` 3, 4 and 5,      R1, R7, R8
               every strobe against the model, then a fourth at 15 with its strobes counted; T(n)
               from the start packet to the last strobe must be linear in n; prints ``FIGURE
               cg_iteration_cycles`` (T(4) - T(3)) / 4 and ``FIGURE lanes 8``. Its activity is the
               power workload.
basic          reset values of every register; start, configuration write and debug read refused in  R1, R3
               the first cycle after power-up; every register's width, refused values and sign
               extension; read-only and unmapped addresses; the first failure in a trailer; unknown
               opcodes; lengths over 16; the clear (zeros, x(0) = 1.0); one adaptation with
               refusals while busy, every strobe, then the raw, subband and Gram memories against
               the model, and the vector memory's x copy against subband 3's x
average        three adaptations of new data with ``AVERAGING_SHIFT`` 2, ``DIAG_LOAD`` 4096, offset  R6, R9
               7 and 10% idle cycles in both streams; every strobe, then the subband, Gram and
               vector memories of the last
fullscale      five adaptations of full-scale constants and tones with ``AVERAGING_SHIFT`` 5; every  R6
               strobe, ``SOLVE_STOPPED``, then the subband, Gram and vector memories
reset_tx       ``rst_tx_n`` at its minimum length cutting a command after 1, 4 and 9 words (data     R2, R3, R11
               words that would pass as headers must be dropped) and a stalled response after 1 and
               5 words (zeros and ``CUT``); in analysis, in the Gram build and in the coefficient
               write-out of other data; each followed by refused accesses in the first cycle and
               register reset values; then a whole adaptation and Gram memory 0 against the model
reset_orx      feedback latency equal in two captures; ``rst_orx_n`` alone and both release orders   R10, S3
               with ``rst_tx_n``: ``ALIGN_STALE``, ``DROP_COUNT`` 0, latency constant and within a
               word; ``rst_orx_n`` in a capture ends the adaptation with ``FEEDBACK_BROKEN`` and
               sends nothing; the next capture is whole
reset_ctl      ``rst_ctl_n`` cutting a command at every word position and a response after every     R2, S6
               word, all during an adaptation; no stale word after the reset, the next header
               answered; a pulse during the write-out; the adaptation still matches the model
resets_all     all resets together from a random point of an adaptation with traffic, each           11, S4
               R released at its own minimum length; register reset values and a whole capture
               after; ``rst_tx_n`` swept over 16 phases and word positions of a command burst,
               ``rst_ctl_n`` over 8, ``rst_orx_n`` over 12 phases of streaming feedback
orx_stopped    ``clk_orx`` stopped through a start: time-out within ``CAPTURE_TIMEOUT``, only that   R12
               bit set; ``rst_tx_n`` leaves reset with ``clk_orx`` stopped; ``rst_orx_n`` held
               through a start with an abort: again only the time-out; a whole capture after
               restart
fb_gaps        latency equal with and without ``fb_valid`` gaps, one just before the capture; an     S1, S5
               odd offset counted over gaps; phase drift over one period with no drop and no
               underflow; a fast ``clk_orx`` counts drops and sets ``ALIGN_STALE``, a slow one
               underflows; ``rst_orx_n`` clears ``DROP_COUNT``; drops in a capture with an abort
               give only ``FEEDBACK_BROKEN``
link           120 commands back to back with idle cycles and ``pkt_out_ready`` stalls against a     R5
               register shadow; back pressure until ``pkt_in_ready`` falls; headers with bad check
               bytes dropped up to the next good one; every unknown opcode; a write of 20 words;
               ``pkt_in_ready`` unchanged by ``pkt_in_valid`` toggled between edges
abort          abort in the capture (raw memories whole), in the analysis (subband memory whole),    interface
               and with a refused start in solve 1 (exactly the 40 strobes of subbands 0 and 1);
               abort in the last solve (80 strobes, ``ABORTED``, uncounted); abort and start in one
               write while idle
=============  ====================================================================================  ==============

Results
~~~~~~~

Every run passes on the RTL. These processor times were measured with ``tb/run.sh``:

=============  ======  =============  ======
run            s       run            s
=============  ======  =============  ======
workload       3.00    reset_ctl      0.65
basic          1.10    resets_all     0.16
average        2.30    orx_stopped    0.04
fullscale      3.55    fb_gaps        0.26
reset_tx       1.31    link           0.05
reset_orx      0.06    abort          1.75
=============  ======  =============  ======

The total is 14.3 s. The workload measures T(3) = 124,183, T(4) = 125,303, T(5) = 126,423 and T(15) = 137,623
cycles, so one CG iteration takes 280 cycles against the specification's bound of 300 at 8 lanes. The sign-off
coverage check finds 99.9% of lines and 99.6% of branches reached, and its mutant check catches 27 of 30 mutants
over all modules and 14 of 20 in control logic. The survivors change a clock enable by one cycle, the unselected
scan clock input, reset values that are overwritten before use, a FIFO pointer clear in the cycle after its reset
ends, a lane store read whose data nothing uses, the solver's residual record, or the clamp of the other-band
envelope between 32,639 and 32,767, which no case reaches.

Each kind of check was seen to fail once on a bad input, by editing a copy of the bench:

=========================================================  ========  ==============================================
fault put in                                               run       failure
=========================================================  ========  ==============================================
expected coefficient 37 off by one LSB                     basic     coefficient 37 mismatch
expected Gram memory 0 word 100 off by one LSB             basic     Gram memory 0 word 100 mismatch
feedback words swapped in pairs                            basic     coefficient 0 mismatch, 40 errors
T(5) one cycle longer                                      workload  T(n) is not linear
coded feedback shifted only when gaps are on               fb_gaps   raw feedback word 3 is the wrong sample
``clk_orx`` not sped up                                    fb_gaps   ``DROP_COUNT`` 0 after 25 extra words
ready rule one ``clk_ctl`` edge stricter than specified    all       ``pkt_in_ready`` high after the reset
cut commands not marked at ``rst_tx_n`` assertion          resets    ``CUT`` trailer for a command not cut
=========================================================  ========  ==============================================

Limits
~~~~~~

* Verilator is two-state, so the unknown-value checks do nothing in these runs. The four-state reset simulation
  covers unknown outputs after reset.
* A reset in the Gram build lands in a random cycle, which is seldom a write cycle of the write-back. The
  following adaptation against the model shows that the clear removed whatever was written.
* Every model case uses the default prototype taps, so non-default taps reach only the register checks.
  ``AVERAGING_SHIFT`` 0 and the step bounds of analysis, build and solve are not exercised.
* The model gives no vector memory contents, so only its x copy and its zero upper bits are checked, and the
  residual record's values are not.
* The feedback latency never moved by a word across the resets in these runs, so the one-word allowance is not
  exercised. The synchronizers resolve without metastability in simulation.
