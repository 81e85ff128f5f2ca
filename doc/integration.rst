Integration notes
=================

This page is for the chip team that places Grackle-DPD in the transmit chain. It covers what you must connect,
drive and check around the block. The ports and their behaviour are in :doc:`interface`.

Connections
-----------

* Tap ``ref_data`` at the predistorter output, which is the amplifier input. A tap ahead of the predistorter
  makes successive adaptations undo their own correction.
* Drive ``clk_tx`` and ``clk_orx`` from the same reference at 983.04 MHz. Their phase may be anything and may
  drift, because every path between them goes through a dual-clock FIFO.
* Feed ``coef_data``, ``coef_addr`` and ``coef_strobe`` to the predistorter's coefficient memory. A strobe may
  come in any ``clk_tx`` cycle during the write-out of a subband, and the port never waits.
* Connect the packet link to the control fabric on ``clk_ctl``. Input and output delays of 1.35 ns are assumed
  on that side.
* Tie ``test_mode`` and ``scan_en`` low in functional operation.

Pins lie on the edges given in :doc:`plan` (reference and coefficient ports west, feedback east, packet link
north, scan south). The supplies are M8 and M9 straps. One M7 track in three is free over the whole block for
buses that cross it.

Timing views
------------

The hand-off contains Liberty views at SS, TT and FF, each written in its own session with one corner loaded,
so that the fast view carries the fast clock-to-output. Every figure that involves an SRAM rests on the macros'
typical-only view with a 10% derate, and is an estimate.

Software
--------

After each ``rst_tx_n`` or ``rst_orx_n``, the feedback latency may change by one FIFO entry, so estimate the loop
delay again from a capture (read the raw memories through ``DEBUG_SELECT`` and ``DEBUG_DATA``) and write
``CAPTURE_OFFSET``, which also clears ``ALIGN_STALE``. Start an adaptation only when ``ALIGN_STALE`` is clear.

After ``rst_ctl_n`` the first word sent on ``pkt_in`` must be a header. Commands in flight when ``rst_tx_n``
asserts get no response, so use a response time-out on the host and read ``STATUS.TX_RESET_SEEN``.

Resets
------

Hold each reset for at least its minimum length (:doc:`interface`, Resets) with its clocks running. After
restarting a stopped ``clk_orx``, apply ``rst_orx_n``, because a FIFO side whose clock was stopped during a reset
has not cleared its pointers.
