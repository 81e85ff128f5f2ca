Units
=====

The block is one flat level, but its RTL is split into units that each own one step of the data flow. This page
gives each unit's ports and the rules that hold between units, so that each can be built and tested on its own.

Conventions
-----------

* Every unit in the ``clk_tx`` domain has ``clk`` and ``rst_n``. ``rst_n`` is a synchronous, active-low reset
  taken from a reset synchronizer. Registers that need no reset value (data paths, memories) have none.
* A pulse is high for exactly one cycle.
* Memory requests: a unit drives ``*_req``, ``*_write``, ``*_addr`` and ``*_wdata`` from registers, and drives
  all of them to zero in every cycle in which it makes no request. The top level ORs the requests of all units
  that share a memory, and the adaptation sequence ensures that only one of them is active at a time.
* A memory wrapper registers its inputs. A read requested in cycle t gives its data on ``rdata`` in cycle t + 2,
  which the requesting unit registers at once. A write requested in cycle t is done at the end of cycle t + 1.
  ``rdata`` is undefined in every other cycle.
* A complex 16-bit value is 32 bits, I in 15:0 and Q in 31:16. A complex 32-bit value is 64 bits, I in 31:0 and
  Q in 63:32.

Clocks and resets in the top level
----------------------------------

=================  ========================  ===========================================================
instance           module                    function
=================  ========================  ===========================================================
``u_clk_tx_mux``   ``clock_mux``             ``clk_tx`` or ``scan_clk`` (``test_mode``) to ``clk_tx_root``
``u_clk_orx_mux``  ``clock_mux``             likewise ``clk_orx_root``
``u_clk_ctl_mux``  ``clock_mux``             likewise ``clk_ctl_root``
``u_gate_bank``    ``clock_gate``            ``clk_bank`` for ``analysis_bank``
``u_gate_basis``   ``clock_gate``            ``clk_basis`` for ``basis_gen``
``u_gate_lanes``   ``clock_gate``            ``clk_lanes`` for ``mac_array``
``u_gate_solver``  ``clock_gate``            ``clk_solver`` for ``cg_solver``
=================  ========================  ===========================================================

Each gate's enable comes from ``adapt_seq`` and its test enable is ``scan_en``. ``adapt_seq`` holds a unit's
enable high from one cycle before its start pulse until four cycles after its done pulse, and in every cycle of
reset, so that synchronous resets take effect.

=================  ==========  ====================  ======================================================
reset net          domain      from                  kind
=================  ==========  ====================  ======================================================
``tx_rst_n``       clk_tx      ``rst_tx_n``          own: asserted asynchronously, released by two flops
``tx_orx_rst_n``   clk_tx      ``rst_orx_n``         foreign: asserted and released by two flops
``tx_ctl_rst_n``   clk_tx      ``rst_ctl_n``         foreign
``orx_rst_n``      clk_orx     ``rst_orx_n``         own
``orx_tx_rst_n``   clk_orx     ``rst_tx_n``          foreign
``ctl_rst_n``      clk_ctl     ``rst_ctl_n``         own
``ctl_tx_rst_n``   clk_ctl     ``rst_tx_n``          foreign
=================  ==========  ====================  ======================================================

All are made by ``reset_sync`` instances (parameter ``ASYNC_ASSERT`` 1 for own, 0 for foreign). In test mode each
output follows its reset pin. A foreign reset is synchronized on both edges, because the domain that receives it
keeps running, and an asynchronous assertion would reach some of its flip-flops one cycle before others.

Wrappers
--------

``sram_256x128``, ``sram_256x64``, ``sram_128x64``: ports ``clk``, ``rst_n``, ``req``, ``write``, ``addr``,
``wdata``, ``rdata``. The macro inside is named ``u_macro``. Instances: ``u_raw_ref``, ``u_raw_fb``, ``u_sub_ref``,
``u_sub_fb`` (256x128), ``u_gram0`` to ``u_gram3`` (256x64), ``u_vec`` (128x64).

``clock_mux``: ``clk0``, ``clk1``, ``sel``, ``clk_out``. ``clock_gate``: ``clk``, ``enable``, ``test_enable``,
``gated_clk``. ``sync_2ff``: parameter ``WIDTH``, ``clk``, ``d``, ``q`` (no reset). ``reset_sync``: parameter
``ASYNC_ASSERT``, ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``.

``async_fifo``: parameters ``WIDTH``, ``DEPTH`` (a power of two). Write side ``write_clk``, ``write_rst_n``,
``write_enable``, ``write_data``, ``full``; read side ``read_clk``, ``read_rst_n``, ``read_enable``,
``read_data``, ``empty``, ``read_level`` (entries seen by the read side). Each side's reset input is the AND of
both domains' reset nets in that side's domain. A side stops at once when its reset asserts and clears its
pointers after 16 cycles of its own clock with reset held, by which time the other side has stopped. Pointers
cross as Gray codes through ``sync_2ff``.

Units
-----

``ref_capture`` (clk_tx)
  ``ref_data[63:0]``, ``ref_valid`` (pins, registered at once); ``start`` (pulse), ``cancel`` (pulse);
  ``first_pair`` (pulse in the cycle after the first pair is taken); ``done`` (pulse in the first cycle after word 255 is written);
  memory ``raw_req``, ``raw_write``, ``raw_addr[7:0]``, ``raw_wdata[127:0]``.

``fb_capture`` (clk_orx and clk_tx)
  clk_orx side: ``clk_orx``, ``orx_rst_n``, ``orx_tx_rst_n``, ``fb_data[63:0]``, ``fb_valid``.
  clk_tx side: ``clk``, ``rst_n``, ``tx_orx_rst_n``; ``start``, ``cancel``, ``ref_started`` (the reference
  capture's ``first_pair``), ``offset[11:0]``, ``offset_written`` (pulse), ``done`` (pulse), ``broken`` (level,
  valid with ``done``), ``align_stale`` (level), ``drop_count[15:0]``; memory ``raw_req``, ``raw_write``,
  ``raw_addr[7:0]``, ``raw_wdata[127:0]``. Holds the feedback FIFO (16 x 65 bits), the Gray drop counter and its
  synchronizer.

``ctl_link`` (clk_ctl and clk_tx)
  clk_ctl side: ``clk_ctl``, ``ctl_rst_n``, ``ctl_tx_rst_n``, ``pkt_in_*``, ``pkt_out_*``. clk_tx side: ``clk``,
  ``rst_n``, ``tx_ctl_rst_n``. Configuration out: ``cfg_capture_offset[11:0]``, ``cfg_offset_written``,
  ``cfg_capture_timeout[19:0]``, ``cfg_iterations[3:0]``, ``cfg_averaging_shift[2:0]``, ``cfg_diag_load[30:0]``,
  ``cfg_prototype[255:0]`` (tap k in bits 16k + 15 to 16k), ``cmd_start``, ``cmd_abort`` (pulses).
  Status in: ``seq_busy``, ``seq_clearing``, ``seq_step[3:0]``, and event pulses ``ev_done``, ``ev_aborted``,
  ``ev_capture_timeout``, ``ev_feedback_broken``, ``ev_solve_stopped[3:0]``; ``align_stale``,
  ``drop_count[15:0]``. Debug memory port: ``dbg_req``, ``dbg_select[8:0]`` (one-hot, in ``DEBUG_SELECT`` order),
  ``dbg_addr[7:0]`` and the nine memories' ``rdata`` buses. Holds both packet FIFOs, framing, parser, register
  file and response sender.

``adapt_seq`` (clk_tx)
  ``cmd_start``, ``cmd_abort``, the ``cfg_*`` values it needs (``cfg_diag_load`` among them, for the term scales), the status outputs above; clock enables
  ``bank_clk_en``, ``basis_clk_en``, ``lanes_clk_en``, ``solver_clk_en``; capture ``cap_start``, ``cap_cancel``,
  ``ref_done``, ``fb_done``, ``fb_broken``; analysis ``bank_start``, ``bank_stream`` (0 reference, 1 feedback),
  ``bank_done``; build ``pass_start`` (pulse), ``pass_subband[1:0]``, ``pass_u0[4:0]``, ``pass_v0[4:0]``,
  ``pass_u1[4:0]``, ``pass_v1[4:0]`` (term 0 to 19, or 20 for the target), and from ``mac_array`` ``sum_valid``,
  ``sum0[81:0]``, ``sum1[81:0]`` (real part in 40:0, imaginary in 81:41, exact); solve ``solve_start``,
  ``solve_subband[1:0]``, ``solve_done``, ``solve_stopped``; Gram memory ``gram_req``, ``gram_write``,
  ``gram_select[3:0]`` (one-hot, all four during the clear), ``gram_addr[7:0]``, ``gram_wdata[63:0]`` and the
  four ``rdata`` buses; vector memory ``vec_req``, ``vec_write``, ``vec_addr[6:0]``, ``vec_wdata[63:0]`` (the
  clear only). Holds the pass table, write-back with averaging, term scales, the clear, and every bounded wait.

``analysis_bank`` (clk_bank)
  ``start``, ``stream``, ``done``, ``prototype[255:0]``; raw reads ``raw_ref_req``, ``raw_ref_addr[7:0]``,
  ``raw_ref_rdata``, ``raw_fb_req``, ``raw_fb_addr[7:0]``, ``raw_fb_rdata``; subband writes ``sub_ref_req``,
  ``sub_ref_addr[7:0]``, ``sub_ref_wdata[127:0]``, and the same for ``sub_fb``. Read and write requests carry
  their ``_write`` bit (0 and 1).

``basis_gen`` (clk_basis)
  ``pass_start``, ``pass_subband``, ``pass_u0``, ``pass_v0``, ``pass_u1``, ``pass_v1``; reads of both subband
  memories (``sub_ref_req``, ``sub_ref_addr``, ``sub_ref_rdata``, ``sub_fb_*``); to ``mac_array``: ``op_valid``,
  ``op_first``, ``op_last``, ``op_u0``, ``op_v0``, ``op_u1``, ``op_v1`` (complex 16-bit), one sample a cycle,
  m = 10 to 255, 246 cycles with ``op_valid`` high in a row. The four operand buses are zero in every cycle in
  which ``op_valid`` is low.

``mac_array`` (clk_lanes)
  Build inputs from ``basis_gen`` as above; ``sum_valid``, ``sum0``, ``sum1`` after the last sample of a pass.
  Solve inputs from ``cg_solver`` as :doc:`solver` defines. Parameter ``LANES`` = 8.

``cg_solver`` (clk_solver)
  ``solve_start``, ``solve_subband``, ``iterations``, ``diag_load``, ``solve_done``, ``solve_stopped``; Gram
  memory ``gram_req``, ``gram_write``, ``gram_select[3:0]``, ``gram_addr``, ``gram_wdata`` and the four
  ``rdata`` buses; vector memory ``vec_req``, ``vec_write``, ``vec_addr``, ``vec_wdata``, ``vec_rdata``; lane
  interface to ``mac_array``; coefficients out ``coef_valid``, ``coef_index[6:0]`` (20 x subband + term),
  ``coef_value[63:0]``.

``coef_port`` (clk_tx)
  ``coef_valid``, ``coef_index``, ``coef_value`` in; ``coef_data``, ``coef_addr``, ``coef_strobe`` pins, each
  driven straight from a register.
