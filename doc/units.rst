Unit boundaries
===============

This chapter fixes the ports between the two levels and between the main
parts of the chip, so that each part can be built and tested on its own.
Names follow the plan. Every port listed here is registered on the side that
drives it unless the table says otherwise.

Hierarchy
---------

================  ==================================================================
module            contents
================  ==================================================================
erdenet_chip      pads, reset_control, link_receiver, spi_target, register_file,
                  jtag_tap, mbist_controller, decode_path, test-mode pad muxes
decode_path       cell_loader, cell_store, demapper, metric_store, decision_store,
                  pass_scheduler, output_stream and ``NUM_ENGINES`` viterbi_engine
viterbi_engine    the hardened engine (see below)
================  ==================================================================

SRAMs sit behind ``sram_1p_1024x64``, ``sram_1p_512x32`` and
``sram_2p_256x32``, which register the read data beside the macro, so read
data is valid two cycles after the request. Clock gates use
``clock_gate``, synchronizers ``sync_two_flop`` and resets ``reset_sync``.
Shared types are in ``erdenet_pkg``.

viterbi_engine
--------------

The engine registers every port. ``ctl_*``, ``mbist_start`` and the
configuration latch run on the ungated clock. The gated clock is enabled by
``ctl_enable``, by BIST activity or by ``test_mode``.

The engine's datapath leaves reset through a ``reset_sync`` of its own, two
cycles after ``rst_n`` rises, so that its reset tree starts from a flop. The
port registers, the configuration latch, the level state and engine_bist
stay on ``rst_n``, so a ``ctl_start`` or ``mbist_start`` in the first cycle
after reset is taken. With ``test_mode`` high the synchronizer passes
``rst_n`` straight through.

========================  =====  ======  =========================================================
port                      dir    width   function
========================  =====  ======  =========================================================
``clk``                   in     1       core clock
``rst_n``                 in     1       synchronized reset, asynchronous assert
``cfg_period_a``          in     4       ``PERIOD_A``
``cfg_pattern_a``         in     32      ``PATTERN_A``
``cfg_period_b``          in     4       ``PERIOD_B``
``cfg_pattern_b``         in     32      ``PATTERN_B``
``cfg_tail``              in     24      ``TAIL``
``cfg_steps_a``           in     14      ``STEPS_A``
``cfg_steps_b``           in     14      ``STEPS_B``
``cfg_final``             in     1       last pass: write information bits
``ctl_start``             in     1       one-cycle pulse, starts a level decode
``ctl_enable``            in     1       clock enable, high from two cycles before ``ctl_start``
                                         until ``ctl_done`` has been seen
``ctl_done``              out    1       one-cycle pulse after the last decision write
``metric_valid``          in     1       ``metric_word`` holds the next word
``metric_word``           in     64      16 four-bit metrics, code order, first in bits 3:0
``metric_ready``          out    1       the engine takes the word at this edge if valid
``decision_write``        out    1       write ``decision_data`` at ``decision_address``
``decision_address``      out    9       word address, 0 upwards in order
``decision_data``         out    32      coded bits, or information bits when ``cfg_final``
``test_mode``             in     1       scan test
``scan_en``               in     1       scan shift
``scan_in``               in     8       chain segment inputs, tied low in the RTL
``scan_out``              out    8       chain segment outputs, low in the RTL
``mbist_start``           in     1       one-cycle pulse, aborts any decode and tests both SRAMs
``mbist_done``            out    1       level, from the end of BIST until the next start or reset
``mbist_fail``            out    1       level, valid with ``mbist_done``
========================  =====  ======  =========================================================

``cfg_*`` are stable from ``ctl_start`` until ``ctl_done``, and the engine
latches them at ``ctl_start``. A word is transferred at a rising edge with
``metric_valid`` and ``metric_ready`` both high. The engine reads only as
many words as its code positions need, and the source may offer more.
Decision writes have no backpressure. After ``ctl_done`` the engine is idle
until the next ``ctl_start``, and ``ctl_enable`` may fall.

With ``mbist_start`` the engine drops any decode, keeps both survivor
memory enables low for a cycle before and after ``A_BIST_EN`` changes, runs
March C- over both memories and ends idle with ``mbist_done`` high.

decode_path
-----------

``decode_path`` holds the frame flow from the FIFO's read side to the
output port registers.

==========================  =====  ==============  =====================================================
port                        dir    type            function
==========================  =====  ==============  =====================================================
``clk``                     in     1               core clock
``decode_rst_n``            in     1               decode path reset, synchronized to ``clk``
``engine_rst_n``            in     1               engines' reset, synchronized to ``clk``
``test_mode``, ``scan_en``  in     1 each          from the pads
``fifo_valid``              in     1               a cell waits at the FIFO head
``fifo_cell``               in     16              the cell, as on ``link_data``
``fifo_frame_start``        in     1               the cell is the first of a frame
``fifo_take``               out    1               pops the head at this edge (combinational from state
                                                   and ``fifo_valid``)
``link_flush``              in     1               level, high while the link path is in reset: the
                                                   frame being loaded is dropped
``commit_pending``          in     1               a committed set waits in staging
``commit_take``             out    1               pulse: the loader opens ``commit_bank`` with it
``commit_bank``             out    1               bank opened by ``commit_take``
``bank_config_0``           in     frame_config_t  set of cell bank 0
``bank_config_1``           in     frame_config_t  set of cell bank 1
``status_frame_short``      out    1               pulse, sets ``FRAME_SHORT``
``status_cells_discarded``  out    1               pulse, sets ``CELLS_DISCARDED``
``status_frame_dropped``    out    1               pulse, sets ``FRAMES_DROPPED``
``bank_busy``               out    2               levels for ``BANK0_BUSY`` and ``BANK1_BUSY``
``decoding``                out    1               level for ``DECODING``
``output_active``           out    1               level for ``OUTPUT_ACTIVE``
``frame_output_done``       out    1               pulse after the last byte of a frame
``out_clk_div``             out    1               divided clock, drives the ``out_clk`` pad
``out_data``                out    8               registered on ``out_clk_div``
``out_valid``               out    1               registered on ``out_clk_div``
``out_frame_start``         out    1               registered on ``out_clk_div``
``bist_enable``             in     1               BIST owns every memory port (``A_BIST_EN``)
``bist_write``              in     1               March write of ``bist_data`` at ``bist_address``
``bist_read``               in     1               March read at ``bist_address``
``bist_address``            in     10              word address; 512-word memories are not enabled
                                                   and report no error at 512 and up
``bist_data``               in     1               written to every bit
``bist_expect``             in     1               expected in every bit of the word read three
                                                   cycles ago
``bist_error``              out    10              per memory, registered: its read data differed
                                                   from ``bist_expect`` (cell 0 to 3, metric 0 to 2,
                                                   decision 0 to 2), valid three cycles after
                                                   ``bist_read``
``engine_mbist_start``      in     1               pulse to every engine's ``mbist_start``
``engine_mbist_done``       out    3               engines' ``mbist_done``, 1 for engines not built
``engine_mbist_fail``       out    3               engines' ``mbist_fail``, 0 for engines not built
==========================  =====  ==============  =====================================================

The output stream divides ``clk`` by four with a two-bit counter and passes
the counter's upper bit through a ``clock_mux`` wrapper (``sg13g2_mux2``).
Its select is ``test_mode``, so in test mode the output registers shift
and capture on ``clk`` with the rest of their chains, and ``out_clk``
follows ``clk``. The constraints define ``out_clk_div`` on that cell's
output.

Control side
------------

``reset_control`` builds the resets from ``rst_n``, ``test_mode``, the
register bits and the BIST hold, each through ``reset_sync``:

================  ==========  ==============================================================
reset             clock       asserted by
================  ==========  ==============================================================
``core_rst_n``    clk         ``rst_n``
``decode_rst_n``  clk         ``rst_n``, ``DECODE_RESET``, BIST hold
``engine_rst_n``  clk         ``rst_n``, ``DECODE_RESET``, BIST engine hold
``fifo_rst_n``    clk         ``rst_n``, ``LINK_RESET``, ``DECODE_RESET``, BIST hold
``link_rst_n``    link_clk    ``rst_n``, ``LINK_RESET``, ``DECODE_RESET``, BIST hold
``tap_rst_n``     tck         ``rst_n``
================  ==========  ==============================================================

Memory BIST first holds the decode path and the engines in reset, which
clears every functional memory enable, then releases the engines alone,
raises ``bist_enable`` and starts the engines' BIST, and at the end drops
``bist_enable`` and then the hold, so the decode path restarts from reset.
