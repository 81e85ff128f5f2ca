Verification
============

Grackle-DPD is verified at its ports by one self-checking testbench, ``tb/grackle_dpd_tb.sv``. It was written
from :doc:`interface` and :doc:`numerics` and from the reference model's vectors in ``tests/cases``, without
reference to the RTL beyond its port list, with these exceptions, which the specification does not give and which
were measured once on the RTL to place sweeps: the cycles of a Gram write-back, the three-cycle spacing of
coefficient strobes, and the times at which the adaptation ends that ``status_end`` and ``abort_end`` meet (see
`Runs`_). Each sweep fails if what placed it moves. Every check is made at the top-level ports. The bench neither
reaches inside the design nor overrides its parameters.

Top-level testbench
-------------------

Running it
~~~~~~~~~~

The bench runs under Verilator once for each entry of ``bench.plusargs`` in ``design.json``. Each run is selected
by ``+test=NAME``, or by several names separated by commas, which then run one after another with every reset
applied between them. A run takes ``+seed=N`` for its random choices (1 by default), and takes the ``clk_tx`` period
from ``+period_ns``. It passes when its last line is ``BENCH PASS``. To build once and run every entry, use::

    tb/run.sh              # all runs
    tb/run.sh basic link   # some runs

The script builds into ``build/bench/``, or into the folder that ``BENCH_BUILD`` names, writes one log per run
there, and prints each verdict with its processor time. A run that holds several tests runs whole when one of them
is named. The sign-off bench takes at most twelve runs, and its gate-level simulation and mutants repeat each of
them, so ``status_end``, ``abort_end`` and ``ctl_reset_ready`` stay out of its list. ``tb/run.sh`` runs them
after the entries of
``design.json``, and CI runs them in a step of their own. The sign-off check ``signoff run
signoff/grackle_dpd.toml --only bench`` builds and runs the same entries.

Structure
~~~~~~~~~

``clk_tx`` runs at the period given, ``clk_orx`` at the same period with a phase drawn from the seed, and
``clk_ctl`` at 400 MHz with its own drawn phase. ``scan_en`` stays low. ``test_mode`` and ``scan_clk`` stay low
except in one step of ``resets_all``, where ``scan_clk`` runs at its 10 ns period in test mode. Every reset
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

The cases ``taps`` and ``workload15`` come from ``tests/bench_cases.py``, which runs the same model. Every
coefficient strobe is compared with the model's ``coef_<a>.hex``, in address order, and any strobe outside
an adaptation is an error. After each adaptation ``STATUS`` must show ``DONE``, no error bit, ``STEP`` 0 and the
model's ``SOLVE_STOPPED`` bits, and ``ADAPT_COUNT`` must have risen by one. While an adaptation runs, ``STATUS``
is polled and ``STEP`` must follow the order 1, 2, 3, 4, 8, 5, 9, 6, 10, 7, 11. Memories are compared through
``DEBUG_SELECT`` and ``DEBUG_DATA0`` to ``DEBUG_DATA3``, with four reads in flight.

``status_end`` and ``abort_end`` meet the end of an adaptation with a burst of commands taken back to back, one word
in each ``clk_ctl`` cycle. The first command of a burst finds the link idle, so the cycle in which it is executed is
its time in ``clk_tx`` cycles plus a fixed amount, rounded down. Later commands of a burst can wait for room for
their responses. At a normal end the bench therefore times the first command in ``clk_tx`` cycles after the first
strobe of subband 3, from which the end lies a fixed number of cycles, and sends it on the ``clk_ctl`` edge nearest
the time it aims at. Two first commands less than a cycle apart, one on each side of the end, were executed in the
last cycle before it and the first cycle after it. Note that the start comes through ``clk_ctl`` as well, so the
number of ``clk_tx`` edges between the start and a command taken m ``clk_ctl`` cycles later takes only two values,
and some cycles of an end that is timed from the start could never be met. In these runs the reference therefore
starts late by a random number of ``clk_tx`` cycles (up to 15 before a normal end and up to 2 before a broken
capture), and the capture time-out, which counts from the start, is run at 300 and at 301 cycles.

Rules checked in every run
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================================  ===============================================
rule                                                              checked at
================================================================  ===============================================
``pkt_in_ready`` low from the edge at which the reset takes       every ``clk_ctl`` edge while the reset is low,
effect in ``clk_ctl``: the first edge after ``rst_ctl_n``         and the first edge after its release
asserts, and the third after ``rst_tx_n`` asserts
``pkt_out_valid`` low from the second ``clk_ctl`` edge after      every ``clk_ctl`` edge from the third after
``rst_ctl_n`` asserts                                             assertion
``pkt_out_valid`` and ``pkt_out_data`` held until the word is     every ``clk_ctl`` edge outside ``rst_ctl_n``
taken
``coef_strobe`` low from the second ``clk_tx`` edge after         every ``clk_tx`` edge while the reset is low,
``rst_tx_n`` asserts (the port takes the reset at the first       and the first edge after its release
edge), and every strobe up to it the next coefficient, whole
no unknown value on ``pkt_in_ready``, ``pkt_out_valid``,          every edge after the first reset (Verilator is
``coef_strobe``, nor on data that is valid                        two-state, so this only acts in a four-state
                                                                  simulator)
the run ends before its watchdog (150 us to 3.4 ms)               simulated time
================================================================  ===============================================

Runs
~~~~

===============  ====================================================================================  ==============
run              what it does and checks                                                               covers
===============  ====================================================================================  ==============
workload         three adaptations back to back on the same data at ``CG_ITERATIONS`` 3, 4 and 5,      R1, R7, R8
                 then a fourth at 15, every strobe against the model (``workload15`` for the fourth);
                 T(n) from the start packet to the last strobe must be linear in n; the length of
                 each step as the polls see it must stay below its bound; prints ``FIGURE
                 cg_iteration_cycles`` (T(4) - T(3)) / 4 and ``FIGURE lanes 8``. Its activity is the
                 power workload.
basic            reset values of every register; start, configuration write and debug read refused in  R1, R3
                 the first cycle after power-up; every register's width, refused values and sign
                 extension; read-only and unmapped addresses; the first failure in a trailer; unknown
                 opcodes; lengths over 16; the clear (zeros, x(0) = 1.0); one adaptation with
                 refusals while busy, every strobe, then the raw, subband and Gram memories against
                 the model, and the vector memory's x copy against subband 3's x
average          three adaptations of new data with ``AVERAGING_SHIFT`` 2, ``DIAG_LOAD`` 4096, offset  R6, R9
                 7 and 10% idle cycles in both streams; every strobe, then the subband, Gram and
                 vector memories of the last
fullscale        five adaptations of full-scale constants and tones with ``AVERAGING_SHIFT`` 5; every  R6
                 strobe, ``SOLVE_STOPPED``, then the subband, Gram and vector memories
reset_tx         ``rst_tx_n`` at its minimum length cutting a command after 1, 4 and 9 words (data     R2, R3, R11
                 words that would pass as headers must be dropped) and a stalled response after 1 and
                 5 words (zeros and ``CUT``); in analysis, in the Gram build and in the coefficient
                 write-out of other data; each followed by refused accesses in the first cycle and
                 register reset values; early and late in each of the three cycles after the strobe
                 of coefficient 2 of a write-out, so that the strobe of coefficient 3 (both halves
                 nonzero) is registered or high as the reset falls, every strobe seen up to the
                 second edge of the reset against the model; then in each of the 24 cycles 4934 to
                 4957 after the reference starts, which hold the whole write-back of the first build
                 pass, each followed by the clear and both written Gram words read as zero; then a
                 whole adaptation against the model, whose first strobe must come 34,744 cycles after
                 the reference starts, and Gram memory 0
reset_orx        feedback latency equal in two captures; ``rst_orx_n`` alone and both release orders   R10, S3
                 with ``rst_tx_n``: ``ALIGN_STALE``, ``DROP_COUNT`` 0, latency constant and within a
                 word; ``rst_orx_n`` after each eighth of a period of ``clk_orx`` phase, latency
                 within a word each time; ``rst_orx_n`` in a capture ends the adaptation with
                 ``FEEDBACK_BROKEN`` and sends nothing; the next capture is whole
reset_ctl        ``rst_ctl_n`` cutting a command at every word position and a response after every     R2, S6
                 word, all during an adaptation; no stale word after the reset, the next header
                 answered; ``rst_ctl_n`` and ``rst_orx_n`` pulsed together every 151 cycles through
                 the builds of subbands 0 and 1 (about 400 pulses, so every cycle of a build pass is
                 hit); a pulse during the write-out; the adaptation still matches the model
resets_all       all resets together from a random point of an adaptation with traffic, each released  R11, S4
                 at its own minimum length; register reset values and a whole capture after;
                 ``rst_tx_n`` swept over 16 phases and word positions of a command burst,
                 ``rst_ctl_n`` over 8; ``rst_orx_n`` in each of 16 ``clk_orx`` cycles and
                 ``rst_tx_n`` in each of 8 cycles of streaming feedback, latency within a word after;
                 ``rst_orx_n`` in each of 12 cycles while a fast ``clk_orx`` drops words,
                 ``DROP_COUNT`` 0 after; ``rst_tx_n`` and then ``rst_ctl_n`` in each ``clk_tx`` cycle
                 from the first word of three commands taken to their last response word taken; a
                 reset and clear run on ``scan_clk`` in test mode, ``STATUS`` 0xC0 at once when
                 functional mode returns
orx_stopped      ``clk_orx`` stopped through a start: time-out within ``CAPTURE_TIMEOUT``, only that   R12
                 bit set; ``rst_tx_n`` leaves reset with ``clk_orx`` stopped; ``rst_orx_n`` held
                 through a start with an abort: again only the time-out; a whole capture after
                 restart
fb_gaps          latency equal with and without ``fb_valid`` gaps, one just before the capture; an     S1, S5
                 odd offset counted over gaps; phase drift over one period with no drop and no
                 underflow; a fast ``clk_orx`` counts drops and sets ``ALIGN_STALE``, a slow one
                 underflows; ``rst_orx_n`` clears ``DROP_COUNT``; drops in a capture with an abort
                 give only ``FEEDBACK_BROKEN``; ``clk_tx`` stopped for 40 ``clk_orx`` cycles, once
                 while streaming and once right after ``rst_orx_n``, counts drops and leaves the same
                 full-FIFO latency both times
link             120 commands back to back with idle cycles and ``pkt_out_ready`` stalls against a     R5
                 register shadow; back pressure until ``pkt_in_ready`` falls; headers with bad check
                 bytes dropped up to the next good one; every unknown opcode; a write of 20 words;
                 ``pkt_in_ready`` unchanged by ``pkt_in_valid`` toggled between edges
abort            abort in the capture (raw memories whole), in the analysis (subband memory whole),    interface, R6
                 and with a refused start in solve 1 (exactly the 40 strobes of subbands 0 and 1);
                 abort in the last solve (80 strobes, ``ABORTED``, uncounted); abort and start in one
                 write while idle; then ``rst_tx_n``, the whole vector memory zero after the clear,
                 and the ``taps`` case: its prototype taps, ``AVERAGING_SHIFT`` 0, two adaptations
                 each aborted in solve 0 (20 strobes, ``SOLVE_STOPPED`` of subband 0), the vector
                 memory after each, and the subband memories and Gram memory 0 after the second
status_end       ends met by bursts of commands at ``CG_ITERATIONS`` 1: a capture time-out at          interface
                 ``CAPTURE_TIMEOUT`` 300 and 301 with ``fb_valid`` low, from each ``clk_ctl`` cycle
                 of eight around it three ``STATUS`` reads (4 times) and a ``CONTROL`` write of 1, 3
                 and 5 then two reads (twice each); a capture broken by ``rst_orx_n``, three reads (3
                 times) and ``CONTROL`` = 1 then two reads (twice); a normal end, met by a read,
                 ``ADAPT_COUNT``, a read, a start and a read, the first read placed 47.5 and 51
                 ``clk_tx`` cycles after the first strobe of subband 3 and then in the middle of the
                 gap across the end, until two less than a cycle apart fall on each side of it (at
                 most 10 adaptations). Every read shows ``BUSY`` with a ``STEP`` and no outcome flag,
                 or ``STEP`` 0 with exactly the outcome of the adaptation that ended; ``ADAPT_COUNT``
                 agrees with the reads around it; a start is refused only before the end is read, and
                 once taken is followed by ``BUSY`` with no outcome flag, its adaptation ending with
                 its own outcome alone
abort_end        ``CONTROL`` = 3 at ``CG_ITERATIONS`` 1 from each ``clk_ctl`` cycle between about 34   interface
                 and 49 ``clk_tx`` cycles after the first strobe of subband 3, so that it is executed
                 across the last strobe 57 cycles after it and the end, then in the middle of the gap
                 between the latest write answered ``BUSY`` and the earliest answered ``OK`` until
                 they are less than a cycle apart (at most 14 adaptations), each write followed by a
                 read, ``ADAPT_COUNT`` and a read. Every write answered ``BUSY`` ends its adaptation
                 with ``ABORTED`` alone, 80 strobes and ``ADAPT_COUNT`` unchanged; every write
                 answered ``OK`` finds the adaptation counted and starts one that shows ``BUSY`` with
                 no outcome flag and ends aborted
ctl_reset_ready  ``rst_ctl_n`` asserted at nine phases of a ``clk_ctl`` cycle on an idle link and      R2
                 with commands and responses moving, once in the first cycle of ``pkt_in_ready``
                 after power-up, and through power-up; a read of ``ID`` offered from between the
                 first and second edges of the reset until its release is never taken, no response
                 word follows the reset, and a read of ``ID`` after the release returns its value
===============  ====================================================================================  ==============

Results
~~~~~~~

Every run passes on the RTL. These processor times were measured one run after another with ``tb/run.sh`` on two
cores of a loaded host, with the bench's own binary, on the RTL of commit 54425aa (``status_end`` in a second
invocation, once its watchdog was 2 ms):

============  ======
run           s
============  ======
workload      4.67
basic         1.63
average       3.17
fullscale     3.85
reset_tx      4.42
reset_orx     0.11
reset_ctl     0.83
resets_all    0.26
orx_stopped   0.04
fb_gaps       0.27
link          0.03
abort         1.92
status_end    6.82
abort_end     7.11
============  ======

The twelve runs of the sign-off list take 21.2 s together, and all fourteen 35.1 s. On the RTL of commit
36ac55a all fifteen runs pass in 31.5 s, ``ctl_reset_ready`` in 0.02 s. ``status_end`` meets eight
normal ends and ``abort_end`` eight adaptations with seed 1, and the strobe sweep adds about 2 s to ``reset_tx``.

The workload measures T(3) = 124,183, T(4) = 125,303, T(5) = 126,423 and T(15) = 137,623 cycles, so one CG
iteration takes 280 cycles against the specification's bound of 300 at 8 lanes. The polls see the analysis steps
last at most 2,615 cycles, the builds 29,207 and the solves at 15 iterations 4,885, against bounds of 8,192,
131,072 and 16,384.

A sign-off run with coverage and mutants, made on the bench before those additions, found 99.9% of lines and
99.7% of branches reached. Its mutant check caught 29 of 30 mutants over all modules and 14 of 20 in control logic.
The seven survivors change nothing that reaches a port, as far as the checks below could show:

========================================================  =====================================================
survivor                                                  why no port shows it
========================================================  =====================================================
``adapt_seq`` bank clock enable raised one cycle late     the enable still rises before the bank's start pulse,
(``bank_use`` stuck at 0 in ``bank_clk_en``)              and the bank is idle in the one cycle it loses
``adapt_seq`` diagonal load sum loaded in every cycle     the sum loaded a cycle early is the same, because the
but its own (``diagonal_low`` inverted)                   written word is already stable then, and only the
                                                          cycle after is used
``mac_array`` ``last_tag`` reset lost                     with ``op_valid`` low in reset the tags flush within
                                                          three cycles, well inside the minimum reset
``cg_solver`` ``vector_update`` and ``stream_valid``      the solver stops with these bits set after a reset,
reset values inverted                                     and the next warm start overwrites everything that
                                                          they load. The vector memory writes of the solve
                                                          after a reset were compared word for word with and
                                                          without the change and are the same.
``cg_solver`` residual write strobe stuck at 1            it ORs into the residual magnitude only zero or the
                                                          last residual element, which is in it already. This
                                                          was followed at every residual norm of the basic,
                                                          average, fullscale and workload runs.
``async_fifo`` read pointer clear in the first cycle      the feedback FIFO's Gray read pointer is already zero
after reset (feedback FIFO)                               then, and the read side cannot pop in that cycle
                                                          because its start flag is still clear
========================================================  =====================================================

The earlier survivors are caught now: the clamp of the other-band envelope just below 32,767 by the ``taps`` case
(coefficient 18 of subband 0 differs), and the unselected scan clock input of the ``clk_tx`` clock mux by the
test-mode step of ``resets_all``.

Each kind of check was seen to fail once on a bad input, by editing a copy of the bench:

=========================================================  ==========  ============================================
fault put in                                               run         failure
=========================================================  ==========  ============================================
expected coefficient 37 off by one LSB                     basic       coefficient 37 mismatch
expected Gram memory 0 word 100 off by one LSB             basic       Gram memory 0 word 100 mismatch
feedback words swapped in pairs                            basic       coefficient 0 mismatch, 40 errors
T(5) one cycle longer                                      workload    T(n) is not linear
coded feedback shifted only when gaps are on               fb_gaps     raw feedback word 3 is the wrong sample
``clk_orx`` not sped up                                    fb_gaps     ``DROP_COUNT`` 0 after 25 extra words
ready rule one ``clk_ctl`` edge stricter than specified    reset_ctl   ``pkt_in_ready`` high at ``clk_ctl`` edge 1
                                                                       of ``rst_ctl_n`` (and in ``ctl_reset_ready``)
cut commands not marked at ``rst_tx_n`` assertion          resets      ``CUT`` trailer for a command not cut
expected residual record word 65 off by one LSB            abort       vector memory word 65 mismatch
vector memory word 100 expected nonzero after the clear    abort       vector memory word 100 mismatch
Gram word 1 expected nonzero after a write-back reset      reset_tx    Gram memory 0 word 1, 24 errors
``PROTOTYPE7`` left at its default in the ``taps`` case    abort       coefficient 0 mismatch, 40 errors
first strobe expected one cycle later                      reset_tx    the schedule moved
analysis bound taken as 2,048                              workload    step 2 too near its bound
``iter4`` values expected at 15 iterations                 workload    coefficient 0 mismatch, 40 errors
full-FIFO latency expected one word longer after reset     fb_gaps     latency after filling in reset differs
100 instead of 300 ``scan_clk`` cycles after the release   resets_all  ``STATUS`` 0xC2 after test mode
``ALIGN_STALE`` expected clear after ``rst_orx_n`` pulses  reset_ctl   ``STATUS`` mismatch after the pulses
``DROP_COUNT`` 1 expected after ``rst_orx_n``              resets_all  ``DROP_COUNT`` 0, 12 errors
one response word expected after ``rst_ctl_n``             resets_all  0 response words, 37 errors
latency allowance taken as minus one sample                reset_orx   latency more than a word off, 8 errors
``coef_strobe`` rule one ``clk_tx`` edge stricter          reset_tx    ``coef_strobe`` high after edge 1, 2 errors
coefficient 3 expected one bit off in the strobe sweep     reset_tx    coefficient 3 mismatch at a strobe in reset
bursts planned one ``clk_ctl`` edge later than taken       status_end  first word planned 47.69 but taken at 45.24
time-out reads placed 20 ``clk_ctl`` cycles early          status_end  the sweep did not cross the end
=========================================================  ==========  ============================================

On the RTL of commit d44177f, before the end of an adaptation was made atomic, with this bench, ``status_end``
fails with 22 errors and ``abort_end`` with 16, and the other twelve runs pass. The errors show both faults:

===========  ================================================================================================
test         failure on the earlier RTL
===========  ================================================================================================
status_end   reads return 0x00000000 after 0x00001001 at a time-out end, where 0x00000010 is expected,
             0x00000040 (``ALIGN_STALE`` alone) after 0x00001041 at a broken capture, and 0x00000000
             before 0x00000004 at a normal end
status_end   a start taken at a time-out end is followed by 0x00001011 (``CAPTURE_TIMEOUT`` while
             ``BUSY``), and one at a broken capture by 0x00001061
abort_end    ``CONTROL`` = 3 answered ``BUSY`` 46.06 cycles after the first strobe of subband 3, and the
             adaptation then ends with 0x00000004 (``DONE``) and ``ADAPT_COUNT`` 3 instead of ``ABORTED``
             and 2
abort_end    ``CONTROL`` = 3 answered ``OK`` 47.04 cycles after it, and the new adaptation shows 0x00001005
             (``DONE`` while ``BUSY``) and ends with 0x0000000C
===========  ================================================================================================

On the RTL of commit d689b0c, before ``pkt_in_ready`` was gated after its register, ``ctl_reset_ready`` fails
with 38 errors, in pairs of "``pkt_in_ready`` high at ``clk_ctl`` edge 2 of ``rst_ctl_n``" and "a header offered
after the first ``clk_ctl`` edge of ``rst_ctl_n`` was taken at edge 2", in every case except the hold through
power-up. ``reset_ctl`` and ``resets_all`` stop at 40 errors of the first kind, and the other twelve runs pass.

Limits
~~~~~~

* Verilator is two-state, so the unknown-value checks do nothing in these runs. The four-state reset simulation
  (``tests/xcheck``) covers unknown outputs after reset, in Icarus, on the RTL as Yosys elaborates it and on a
  copy of ``rtl/`` with three constructs rewritten for Icarus and proven equivalent.
* The write-back window of the ``reset_tx`` sweep was measured on the RTL, as the specification gives no build
  timing. The first-strobe check fails if the schedule moves, and the window must then be measured again.
* The feedback latency is the same after every reset, at every ``clk_orx`` phase of the sweep, because the
  synchronizers resolve without metastability in simulation. The one-word allowance is therefore never reached,
  and the bench checks only that the latency stays within it.
* No step but the capture can overrun its bound from the ports. The schedule does not depend on the data, and
  nothing outside the block can stall an analysis, build or solve. The bench checks that each step stays well
  inside its bound, and ``orx_stopped`` checks the capture bound.
* The ``taps`` case builds and solves subband 0 alone, so the residual records of the other subbands are checked
  only as the zeros of the clear. The other model cases check only the vector memory's x copy and zero upper
  bits.
* The ends of a capture time-out and of a broken capture are timed from the start, which comes through ``clk_ctl``
  like the bursts, so the bench cannot tell in which ``clk_tx`` cycle of the end each command was executed. Those
  sweeps rest on many trials at varied phases, and on the time-out at 300 and 301. Only the normal end is met in
  its exact cycles.
* At the first ``clk_tx`` edge of ``rst_tx_n`` the port may register the next coefficient whole or nothing, and
  the bench accepts both. The RTL registers it, so the sweep sees that strobe in reset.
* ``ctl_reset_ready`` never asserts ``rst_ctl_n`` closer than 6 ps to a ``clk_ctl`` edge, offers the header at one
  point of each reset's second cycle, and runs with seed 1 at one ``clk_ctl`` phase. Its case through power-up
  passes on the earlier RTL as well, because every flop starts at zero here. It does not check that a word taken
  at the first edge of the reset is dropped.
* In test mode the bench runs only a reset and the clear, and checks nothing at the ports while test mode is on.
  The scan chains are covered by the scan shift simulation.
