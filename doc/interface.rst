Grackle-DPD interface
=====================

Grackle-DPD is seen from outside through three clocked interfaces, a coefficient port, and the scan and test
pins. This page gives everything that is visible at those ports: the ports, the packet format, the registers,
the adaptation as software drives it, and what each reset does. It is written so that a testbench can be built
from it alone.

Ports
-----

Every data port is registered right at the pin, with no logic between the pin and its register. A complex
sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's complement. On ``ref_data`` and
``fb_data`` the earlier sample of the pair is in bits 31:0.

=====================  ====  =====  =========  ==============================================================
port                   dir   width  clock      function
=====================  ====  =====  =========  ==============================================================
``clk_tx``             in    1                 core clock, 983.04 MHz
``rst_tx_n``           in    1                 core reset, asynchronous, active low
``ref_data``           in    64     clk_tx     two transmit reference samples, tapped at the predistorter output
``ref_valid``          in    1      clk_tx     ``ref_data`` holds two new samples
``coef_data``          out   64     clk_tx     coefficient, I in bits 31:0 and Q in bits 63:32
``coef_addr``          out   7      clk_tx     coefficient index, 20 x subband + term
``coef_strobe``        out   1      clk_tx     ``coef_data`` and ``coef_addr`` hold a new coefficient
``clk_orx``            in    1                 observation clock, 983.04 MHz, asynchronous to ``clk_tx``
``rst_orx_n``          in    1                 observation reset, asynchronous, active low
``fb_data``            in    64     clk_orx    two feedback samples from the observation receiver
``fb_valid``           in    1      clk_orx    ``fb_data`` holds two new samples
``clk_ctl``            in    1                 control clock, 400 MHz, asynchronous
``rst_ctl_n``          in    1                 control reset, asynchronous, active low
``pkt_in_data``        in    32     clk_ctl    command packet word
``pkt_in_valid``       in    1      clk_ctl    ``pkt_in_data`` holds a word
``pkt_in_ready``       out   1      clk_ctl    the block takes the word in this cycle if valid is high
``pkt_out_data``       out   32     clk_ctl    response packet word
``pkt_out_valid``      out   1      clk_ctl    ``pkt_out_data`` holds a word
``pkt_out_ready``      in    1      clk_ctl    the fabric takes the word in this cycle if valid is high
``scan_clk``           in    1                 scan shift clock, 100 MHz
``scan_en``            in    1                 scan shift enable
``test_mode``          in    1                 selects ``scan_clk`` on every clock tree, bypasses reset synchronizers
``scan_in``            in    16     scan_clk   scan chain inputs
``scan_out``           out   16     scan_clk   scan chain outputs (tied low in RTL, driven after scan insertion)
=====================  ====  =====  =========  ==============================================================

``ref_data`` must be tapped at the predistorter output, which is the amplifier input. The learning scheme is
indirect: the feedback is fitted to the signal that drives the amplifier. A tap ahead of the predistorter makes
the second adaptation fit the feedback to a target that it already matches, so the correction undoes itself.

A transfer on ``pkt_in`` or ``pkt_out`` happens in a ``clk_ctl`` cycle in which both valid and ready are high.
``pkt_out_valid`` stays high and ``pkt_out_data`` stays unchanged until the word is taken. ``pkt_in_ready`` does
not depend on ``pkt_in_valid`` in the same cycle. ``pkt_out_ready`` is the one input that is not registered at its pin: it
enables the load of the output registers, because a registered ready would let the fabric take a word twice.
``pkt_in_ready`` leaves its register through one AND gate with the ``clk_ctl`` edge copy of ``rst_ctl_n``, a
register as well, so it changes only at ``clk_ctl`` edges.

Packets
-------

Commands arrive on ``pkt_in`` and every command that is executed gets exactly one response on ``pkt_out``.
Responses leave in the order of their commands. Every header and trailer word carries a check byte.

======  ===========================================================================================
bits    header word
======  ===========================================================================================
31:24   check: ``0xA5`` XOR bits 23:16 XOR bits 15:8 XOR bits 7:0
23:20   opcode: ``0x1`` write, ``0x2`` read (commands); ``0x9`` write response, ``0xA`` read response,
        ``0xE`` trailer, ``0xF`` response to an unknown opcode
19:16   tag, copied from the command into its response header and trailer
15:8    register address of the first word
7:0     length: data words that follow (write command, response header), or words requested (read command)
======  ===========================================================================================

A write command is a header followed by ``length`` data words, written to ``address``, ``address + 1`` and so on.
A read command, and a command with an unknown opcode, is a header alone. Addresses wrap from 0xFF to 0x00.
Response headers copy the command's tag and address. The response is a header, ``N`` data words and a trailer,
and the header's length field is ``N``. ``N`` is ``length`` for a read, and 0 for a write, a read refused with
``BAD_LENGTH`` and an unknown opcode. The trailer has opcode ``0xE``, the tag, a status code in bits 15:8 and
zero in bits 7:0.

The length may be 0 to 16. A read with a longer length gets a response with no data and status ``BAD_LENGTH``. A
write with a longer length still has all its data words removed from the link, and none is written.

Words are processed in order. A word that cannot be written or read is skipped, later words are still processed,
a skipped read word returns 0, and the trailer carries the status of the first failure.

=====  ================  ===================================================================================
code   status            meaning
=====  ================  ===================================================================================
0x00   ``OK``
0x01   ``BAD_OPCODE``    the header had an unknown opcode (the response header then has opcode ``0xF``)
0x02   ``BAD_ADDRESS``   an address is unmapped, or a write went to a read-only register
0x03   ``BAD_LENGTH``    length over 16
0x04   ``BUSY``          refused while an adaptation or the post-reset clear runs
0x05   ``BAD_VALUE``     a written value is out of its range
0x06   ``CUT``           the response was cut by ``rst_tx_n`` and completed by the link
=====  ================  ===================================================================================

Framing
~~~~~~~

Both ends of the link track packet boundaries. The ``clk_ctl`` side counts the words of every command from its
header, and the ``clk_tx`` side parses them. A word that is expected to be a header and fails its check is
dropped, and every following word is dropped until one passes the check. Software should therefore never send a
data word that would pass as a header where a header is expected.

A command cut by ``rst_tx_n`` (some of its words taken before the reset reached the link, the rest after) is
removed up to its declared end by the ``clk_ctl`` side, and gets no response. Commands that were taken but not
answered when ``rst_tx_n`` asserted are lost, and get no response. A response cut by ``rst_tx_n`` is completed by
the ``clk_ctl`` side with zero data words up to its declared length and a trailer with status ``CUT``.

``rst_ctl_n`` restarts framing on both sides of the link. The ``clk_tx`` side discards a partly received command
and any response that is not completely sent, and the first word that the fabric sends after the reset must be a
header. Data words of a cut write that reached the register file before the reset may have been written.

Registers
---------

Registers are 32 bits wide and live in the ``clk_tx`` domain. Unused bits read 0 and are ignored on write.

=======  ===================  ======  ============  ===================================================================
address  name                 access  reset         contents
=======  ===================  ======  ============  ===================================================================
0x00     ``ID``               RO      0x47504401    block identifier and version
0x01     ``CONTROL``          WO      0             bit 0 start, bit 1 abort, bit 2 clear status; reads 0
0x02     ``STATUS``           RO      see below     state and sticky flags
0x03     ``CAPTURE_OFFSET``   RW      0             bits 11:0, feedback capture delay in samples; a write clears ALIGN_STALE
0x04     ``CAPTURE_TIMEOUT``  RW      0x10000       bits 19:0, bound in ``clk_tx`` cycles for the capture step; 0 is ``BAD_VALUE``
0x05     ``CG_ITERATIONS``    RW      4             bits 3:0, iterations per solve, 1 to 15; 0 is ``BAD_VALUE``
0x06     ``AVERAGING_SHIFT``  RW      2             bits 2:0, k in G + (new - G) / 2^k
0x07     ``DIAG_LOAD``        RW      0             bits 30:0, added to each Gram diagonal entry when the solver reads it; bit 31 set is ``BAD_VALUE``
0x08     ``DROP_COUNT``       RO      0             bits 15:0, valid feedback words lost because the feedback FIFO was full, since ``rst_orx_n``, wraps at 2^16
0x09     ``ADAPT_COUNT``      RO      0             bits 15:0, adaptations completed since ``rst_tx_n``, wraps at 2^16
0x0C     ``DEBUG_SELECT``     RW      0             bits 3:0 memory, bits 15:8 word address
0x0D     ``DEBUG_DATA0``      RO      \-            bits 31:0 of the selected memory word
0x0E     ``DEBUG_DATA1``      RO      \-            bits 63:32
0x0F     ``DEBUG_DATA2``      RO      \-            bits 95:64 (0 for a 64-bit memory)
0x10     ``DEBUG_DATA3``      RO      \-            bits 127:96 (0 for a 64-bit memory)
0x20-2F  ``PROTOTYPE0-15``    RW      table below   bits 15:0, prototype tap h(k) = h(31 - k), read sign-extended
=======  ===================  ======  ============  ===================================================================

Writes to registers 0x03 to 0x07, 0x0C and 0x20 to 0x2F are refused with ``BUSY`` while STATUS.BUSY or
STATUS.CLEARING is set. ``CONTROL`` is always accepted.

``STATUS`` bits:

=====  ===================  ========================================================================================
bit    name                 set by, cleared by
=====  ===================  ========================================================================================
0      ``BUSY``             an adaptation runs
1      ``CLEARING``         the post-reset clear runs (set during ``rst_tx_n`` and for 256 + 5 cycles after its release)
2      ``DONE``             sticky: an adaptation sent its coefficients; cleared by CONTROL bit 2 or a start
3      ``ABORTED``          sticky: an abort command ended an adaptation; cleared by CONTROL bit 2 or a start
4      ``CAPTURE_TIMEOUT``  sticky: a capture did not finish within ``CAPTURE_TIMEOUT`` cycles; cleared by CONTROL bit 2 or a start
5      ``FEEDBACK_BROKEN``  sticky: the feedback FIFO was reset, dropped a valid word or ran empty between the start
                            and the last feedback sample of a capture; cleared by CONTROL bit 2 or a start
6      ``ALIGN_STALE``      sticky: set at every feedback FIFO reset, dropped valid word and underflow; cleared by a
                            write of ``CAPTURE_OFFSET``
7      ``TX_RESET_SEEN``    sticky: set by ``rst_tx_n``; cleared by CONTROL bit 2
11:8   ``SOLVE_STOPPED``    sticky, one bit a subband: a solve met p^H A p <= 0 or r^H r <= 0; cleared by CONTROL bit 2 or a start
15:12  ``STEP``             the step that runs, as in the adaptation table; 0 when idle
=====  ===================  ========================================================================================

After ``rst_tx_n`` STATUS reads ``0x000000C2`` until the clear ends (``ALIGN_STALE`` is set because the feedback
FIFO was reset too), and ``0x000000C0`` after it.

``DEBUG_SELECT`` memories: 0 raw reference capture, 1 raw feedback capture, 2 reference subband samples, 3 feedback
subband samples, 4 to 7 the Gram memory of subband 0 to 3, 8 the solver vector memory. Other values are refused
with ``BAD_VALUE``, and ``DEBUG_SELECT`` keeps its value. The vector memory ignores bit 7 of the word address. A
read of ``DEBUG_DATA0`` to ``DEBUG_DATA3`` reads the selected word at that moment, and
is refused with ``BUSY`` while BUSY or CLEARING is set. Word maps are given in the plan.

Default prototype, the 16 unique taps h(0) to h(15) of the 32-tap symmetric low-pass (Q1.15), given in the plan's
numerics section and in the reference model.

Adaptation
----------

Software writes the configuration, then writes ``CONTROL`` with bit 0 set. The start is accepted with status
``OK`` when the block is idle and the post-reset clear has ended, and refused with ``BUSY`` otherwise. The
adaptation then runs these steps without further commands:

====  ====================  =================================================================================
STEP  name                  what happens
====  ====================  =================================================================================
1     capture               1,024 reference samples and 1,024 feedback samples are stored
2     analysis reference    the reference capture is split into four subbands
3     analysis feedback     the feedback capture is split into four subbands
4+s   build subband s       Gram matrix and cross-correlation of subband s are formed and averaged in
8+s   solve subband s       conjugate-gradient solve of subband s, then its 20 coefficients are sent
====  ====================  =================================================================================

Steps run in the order 1, 2, 3, then 4, 8, 5, 9, 6, 10, 7, 11. Coefficients of subband s leave on the
coefficient port at the end of step 8+s, one per strobe, at ``coef_addr`` = 20 x s + term, terms in order 0 to
19. The adaptation then ends with ``DONE``.

However an adaptation ends, its end shows in STATUS in one cycle, in which ``BUSY`` clears, ``STEP`` returns to
0, and the outcome flag (``DONE``, ``ABORTED``, ``CAPTURE_TIMEOUT`` or ``FEEDBACK_BROKEN``), the
``SOLVE_STOPPED`` bit of the last solve and ``ADAPT_COUNT`` change. Up to that cycle STATUS shows ``BUSY`` and
the last step that ran (11, or 1 after a capture that timed out or broke, or the step that was aborted), and a
start, a configuration write or a debug read is refused with ``BUSY``. A read of STATUS therefore never shows
``BUSY`` clear without the outcome of the adaptation that ended. A start clears the outcome flags, and they stay
clear until that adaptation ends.

The reference capture starts with the first ``ref_valid`` cycle after the start is accepted. The feedback capture
starts ``CAPTURE_OFFSET`` feedback samples after the first feedback sample that arrives after the reference
capture started. The capture step must end within ``CAPTURE_TIMEOUT`` cycles of its start. Otherwise the
adaptation ends with ``CAPTURE_TIMEOUT`` set (and ``FEEDBACK_BROKEN`` left as it was), and nothing is built or
sent. A ``rst_orx_n`` held low or a stopped ``clk_orx`` through the capture therefore ends in a time-out. If the
feedback FIFO is reset, drops a valid word or runs empty between the start and the last feedback sample, the
adaptation ends with ``FEEDBACK_BROKEN`` set as soon as the feedback part of the capture is complete, whatever the
reference part does, and nothing is built or sent. A FIFO reset, drop or underflow after the last feedback sample
leaves the stored capture whole.

An abort (CONTROL bit 1) ends the adaptation at the end of the step that runs, with ``ABORTED`` instead of
``DONE`` and ``ADAPT_COUNT`` unchanged, and nothing further is built or sent. Subbands already sent keep their
new coefficients. This holds for every abort executed while STATUS shows ``BUSY``, even after the last
coefficient has left, except in a capture that times out or breaks. An abort while ``BUSY`` is clear has no
effect and gets ``OK``.

Every other step has a bound too (analysis 8,192 cycles, build 131,072, solve 16,384, each well above its
nominal length). A step that overruns its bound ends the adaptation as an abort does, with ``ABORTED`` set.

The schedule depends on the configuration and never on the data. A solve that meets p^H A p <= 0 or r^H r <= 0
stops changing its x, keeps running for its programmed iterations, sets its ``SOLVE_STOPPED`` bit, and sends the
last x.

The bench measures the iteration time at the ports: T(n) is the time in ``clk_tx`` cycles from the acceptance of
the start packet to the last coefficient strobe with ``CG_ITERATIONS`` = n, on fixed data, and one CG iteration
takes (T(n+1) - T(n)) / 4 cycles.

Requests that meet
------------------

================================================  ==================================================================
case                                              outcome
================================================  ==================================================================
start while BUSY                                  refused with ``BUSY``; the running adaptation is unchanged
start during the post-reset clear                 refused with ``BUSY``
abort and start in one CONTROL write              abort is done first, then start; while BUSY is shown the start is
                                                  refused, and after BUSY clears the abort has no effect and the
                                                  start is accepted
abort during the last solve                       the solve ends and sends its coefficients, then the adaptation
                                                  ends with ``ABORTED`` instead of ``DONE``, uncounted, also for an
                                                  abort in the last cycle of the solve or in the cycle after it,
                                                  while BUSY is still shown
abort during a capture that times out or breaks   only ``CAPTURE_TIMEOUT`` or ``FEEDBACK_BROKEN`` is set
debug read while BUSY or CLEARING                 refused with ``BUSY``, data 0; the engine is unchanged
configuration write while BUSY or CLEARING        refused with ``BUSY``, whatever its value
coefficient write-out and any packet access       independent; the coefficient port never waits for the link
two commands in the command FIFO                  executed in order, one response each, in order
response and a new command                        the next command is parsed while the response leaves; its own
                                                  response waits behind the earlier one
================================================  ==================================================================

Resets
------

Each reset is asynchronous at its pin and must be held low for at least its minimum length while the clocks that
it clears are running. A reset that is shorter, or given while one of those clocks is stopped, leaves the feedback
or packet FIFOs undefined until the next full reset.

==============  ===============================================  =========================================
reset           clears                                           minimum length
==============  ===============================================  =========================================
``rst_tx_n``    every ``clk_tx`` register, both packet FIFOs,    24 ``clk_ctl`` cycles (60 ns)
                the feedback FIFO
``rst_orx_n``   every ``clk_orx`` register, the feedback FIFO    24 ``clk_orx`` cycles (24.4 ns)
``rst_ctl_n``   every ``clk_ctl`` register, both packet FIFOs,   24 ``clk_ctl`` cycles (60 ns)
                the command parser and the response sender
==============  ===============================================  =========================================

A reset takes effect in its own domain at the first clock edge after it asserts (at the second in the registers
that drive output ports), and in every other domain that it clears at the third edge of that domain's clock,
after two synchronizer flops. ``pkt_in_ready`` is low from the edge at which a reset takes effect in ``clk_ctl``:
the first ``clk_ctl`` edge after ``rst_ctl_n`` asserts, and the third after ``rst_tx_n`` asserts.
``pkt_out_valid`` is low from the second ``clk_ctl`` edge after ``rst_ctl_n`` asserts, and the word that it offers
until then is whole. A word transferred on ``pkt_in`` after the reset asserts, up to and including the edge at
which ``pkt_in_ready`` goes low, is dropped with the command that it
belongs to. A FIFO side stops in the cycle that its reset arrives and clears its pointers 16
of its own cycles later, when the other side has stopped too.

Each ``clk_tx`` unit, and the write side of the feedback FIFO, takes its reset through one more flop after the
synchronizer, which asserts with the pin and releases one edge later. The coefficient port's flop asserts at the
first ``clk_tx`` edge after the pin falls instead, so that at every edge the port sends a whole coefficient or
nothing. Every one of these flops releases at the same edge, so a release reaches the logic three edges after the
pin rises. The minimum lengths cover this for the slowest clock involved.

``rst_tx_n`` alone: an adaptation in progress is lost, the coefficient port stops (``coef_strobe`` low from the
second ``clk_tx`` edge after ``rst_tx_n`` asserts), and the post-reset clear runs after the release (Gram, scales
and the solver memory become zero, every subband's stored coefficients become the identity, x(0) = 1.0 and the
rest zero, and the next build replaces instead of averaging). The link stops taking words until the reset is
released in ``clk_ctl``. Commands and responses are cut as described under framing. The feedback FIFO is reset,
so ``ALIGN_STALE`` is set, and software must estimate the loop delay again.

``rst_orx_n`` alone: the feedback port and FIFO are reset and ``DROP_COUNT`` clears. ``ALIGN_STALE`` is set. A
pulse between the start and the last feedback sample of a capture ends the adaptation with ``FEEDBACK_BROKEN``.

``rst_ctl_n`` alone: the link and both packet FIFOs are reset and framing restarts on both sides. The adaptation
and the coefficient port are not affected.

After the release of a reset, the first cycle of its clock accepts accesses: ``pkt_in_ready`` may be high in the
first ``clk_ctl`` cycle after ``rst_tx_n`` has been released and synchronized and in the second after
``rst_ctl_n`` has, and a ``fb_valid`` word is taken in the first ``clk_orx`` cycle after ``rst_orx_n`` is
synchronized. The link's port registers take ``rst_ctl_n`` through one flop after its synchronizer, which asserts
at the first ``clk_ctl`` edge after the pin falls and releases one edge after the synchronizer.

The feedback FIFO is written in every ``clk_orx`` cycle with the feedback word and its valid bit, and after a
reset its read side waits until it holds 4 entries and then reads one in every ``clk_tx`` cycle. Its latency is
then fixed while both clocks run, and may differ by one entry from one reset to the next. A valid word lost
because the FIFO was full, or an underflow, moves the latency, so both set ``ALIGN_STALE``. Words lost with
``fb_valid`` low are neither counted nor flagged. The FIFO keeps the entries written while ``clk_tx`` is stopped,
so a stopped ``clk_tx`` delays the feedback, and no flag shows it unless a valid word was lost. After restarting
a stopped ``clk_tx``, apply ``rst_orx_n``.

Test mode
---------

With ``test_mode`` high, ``scan_clk`` drives all three clock trees and every synchronized reset follows its pin.
With ``scan_en`` high as well, every scan flip-flop shifts from ``scan_in`` to ``scan_out`` on 16 chains. Functional
outputs are not defined in test mode.
