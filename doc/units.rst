Units
=====

This page fixes the ports between the units, so that each unit can be built
and tested on its own. Every port below is on ``clk`` unless it says
otherwise, and every reset is active low. Widths are for ``LANES = 16``.

Wrappers
--------

``ncc_sram_512x64``, ``ncc_sram_256x64``, ``ncc_sram_256x48``
  ``clk``, ``cs``, ``we``, ``addr``, ``wdata``, ``rdata``. The macro samples
  ``cs``, ``we``, ``addr`` and ``wdata`` at a rising edge. A register at the
  macro pins captures the read word at the next edge and holds it until the
  next read, so ``rdata`` carries ``mem[addr]`` from the second edge after
  the request was set up. The built-in test ports are tied off, ``A_DLY`` is
  tied to 1 and every bit of ``A_BM`` is enabled.

``ncc_clock_gate``
  ``clk``, ``enable``, ``test_enable``, ``gclk``. A latch-based gate on
  ``sg13g2_slgcp_1``. ``test_enable`` is driven from ``test_mode``.

``ncc_sync``
  ``clk``, ``rst_n``, ``d``, ``q``; parameter ``WIDTH``. Two flops in series,
  cleared by ``rst_n``.

``ncc_reset_sync``
  ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``. Asserts at once,
  releases after two rising edges of ``clk``, and is held inactive while
  ``test_mode`` is 1.

Stream input (``ncc_stream_in``, with ``ncc_decimator`` inside)
---------------------------------------------------------------

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``s_axis_*``         --   the top's stream ports
``cfg_valid``        in   the copy of THRESHOLD is valid; ``s_axis_tready`` is low without it
``tpl_wr_en``        out  one template store write
``tpl_wr_part[1:0]`` out  partition ``angle / 6``
``tpl_wr_addr[9:0]`` out  store address, layout below
``tpl_wr_data[63:0]`` out store word
``tpl_valid[23:0]``  out  angle valid bits
``roi_start``        out  pulse at an accepted region header; ``roi_start_bank`` gives its bank
``roi_start_bank``   out  bank (full-resolution bank and half-resolution half) of that region
``roi_wr_en``        out  one full-resolution region write
``roi_wr_bank``      out  bank
``roi_wr_addr[8:0]`` out  word address, ``8 * row + word``
``roi_wr_data[63:0]`` out region word
``hres_wr_en``       out  one half-resolution write, only while ``hres_wr_ready``
``hres_wr_half``     out  half
``hres_wr_addr[6:0]`` out word address, ``4 * row + word``
``hres_wr_data[63:0]`` out half-resolution word
``hres_wr_ready``    in   the write queue can take a word
``comp_valid``       out  the oldest region not yet taken by the sequencer has been accepted
``comp_stored``      out  and its last word has been accepted
``comp_tag[15:0]``   out  its tag
``comp_bank``        out  its bank
``comp_error[1:0]``  out  bit 0 length error, bit 1 template error
``comp_take``        in   pulse: the sequencer has taken that region
``comp_release``     in   pulse: the oldest taken region's result is formed; its bank is free
``ev_error``         out  pulse for each dropped packet or template error (not for region errors, which ``ncc_result`` counts)
==================== ==== =====================================================

Region banks alternate, starting at 0 after reset. A region header is taken
only while a bank is free, and a template header only while no region is
held.

Template store layout, per partition, for local angle ``l`` (0 to 5):

=============== ================== =========================================
Address         Words              Contents
=============== ================== =========================================
``128*l + i``   128                full-resolution payload word ``i``
``768 + 32*l + i`` 32              half-resolution word ``i``: row ``i / 2``, pixels ``8 * (i % 2)`` to ``+7``
``960 + 2*l``   1                  full-resolution sums
``961 + 2*l``   1                  half-resolution sums
=============== ================== =========================================

A sums word holds the sum of the pixels in bits 31:0 and the sum of their
squares in bits 63:32. Address bit 9 selects the bank.

Region buffer (``ncc_region_buffer``)
-------------------------------------

It takes the ``roi_*`` and ``hres_*`` writes above, broadcasts words to the
partitions for the sequencer, and gives the integral unit a read port:

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``ib_rd_en``         in   read request
``ib_rd_half``       in   half
``ib_rd_addr[6:0]``  in   word address
``ib_rd_grant``      out  the request is taken in this cycle
``ib_rd_valid``      out  read word valid; words return in request order
``ib_rd_data[63:0]`` out  read word
``hres_words0[7:0]`` out  half-resolution words written into the memory in half 0 since its last ``roi_start``
``hres_words1[7:0]`` out  the same for half 1
==================== ==== =====================================================

Integral (``ncc_integral``)
---------------------------

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``build_start``      in   pulse: build the image of the region in ``build_half``
``build_half``       in   half of the half-resolution memory to read
``hres_words[7:0]``  in   words of that half already in the memory
``build_rows[5:0]``  out  rows of the image finished, 0 to 32; 0 after ``build_start``
``ib_rd_*``          --   the region buffer's read port
``ws_req``           in   request the sums of the 16 x 16 window at ``(ws_cx, ws_cy)``
``ws_cx[3:0]``       in   half-resolution x offset
``ws_cy[3:0]``       in   half-resolution y offset
``ws_valid``         out  sums valid, a fixed number of cycles after ``ws_req``
``ws_sum[17:0]``     out  sum of the window's pixels
``ws_sumsq[25:0]``   out  sum of their squares
==================== ==== =====================================================

Window reads go first, and the build waits in a cycle that needs the same
memory. The sequencer requests a window only once ``build_rows`` exceeds
``ws_cy + 15``.

Normalizer (``ncc_normalizer``)
-------------------------------

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``in_valid``         in   one score a cycle
``in_fine``          in   1 for ``N = 1024``, 0 for ``N = 256``
``in_swt[25:0]``     in   sum of window times template
``in_sw[17:0]``      in   window sum
``in_sww[25:0]``     in   window sum of squares
``in_st[17:0]``      in   template sum
``in_stt[25:0]``     in   template sum of squares
``in_tag[15:0]``     in   carried with the score
``out_valid``        out  a fixed number of cycles after ``in_valid``
``out_score[15:0]``  out  signed Q1.15, as in the interface's score rule
``out_tag[15:0]``    out  ``in_tag`` of the same score
==================== ==== =====================================================

Top-4 list (``ncc_top4``)
-------------------------

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``clear``            in   empty the list
``in_valid``         in   offer a score
``in_score[15:0]``   in   signed score
``in_tag[12:0]``     in   angle in 12:8, ``cx`` in 7:4, ``cy`` in 3:0
``ent_valid[3:0]``   out  entry ``k`` is filled
``ent_score[63:0]``  out  entry ``k`` in bits ``16k+15:16k``, entry 0 the highest
``ent_tag[51:0]``    out  entry ``k`` in bits ``13k+12:13k``
==================== ==== =====================================================

A score offered in cycle ``t`` is in the outputs from cycle ``t + 1``.

Result (``ncc_result``)
-----------------------

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``push``             in   one result, only while ``ready``
``ready``            out  the two-word buffer has room
``res_tag[15:0]``    in   region tag
``res_error[1:0]``   in   bit 0 length, bit 1 template
``res_score[15:0]``  in   best refined score
``res_x[4:0]``       in   full-resolution x offset, 0 to 31
``res_y[4:0]``       in   full-resolution y offset
``res_angle[4:0]``   in   angle 0 to 23
``cfg_threshold[15:0]`` in the copy of THRESHOLD
``m_axis_*``         --   the top's result ports
``ev_result``        out  pulse for each word taken by the receiver
``ev_error``         out  pulse for each error result pushed
==================== ==== =====================================================

Ring node (``ncc_ring_node``)
-----------------------------

==================== ==== =====================================================
Port                 Dir  Function
==================== ==== =====================================================
``ring_clk``         in   ring clock
``ring_rst_n``       in   ring reset, already through its own ``ncc_reset_sync``
``ring_*``           --   the top's ring ports
``clk``, ``rst_n``   in   ``clk`` and its reset, already synchronized
``cfg_threshold[15:0]`` out the ``clk`` copy of THRESHOLD
``cfg_valid``        out  the copy equals the register as last sent, since both resets ended
``st_valid[23:0]``   in   template valid bits
``ev_result``        in   pulse per result word sent
``ev_error_stream``  in   ``ncc_stream_in``'s ``ev_error``
``ev_error_result``  in   ``ncc_result``'s ``ev_error``; both count when they come in one cycle
==================== ==== =====================================================

The counters behind RESULTS and ERRORS are in the ``clk`` half of the node.

Correlator partition (``ncc_correlator``)
-----------------------------------------

The partition's ports carry the names of the plan: ``clk``, ``rst_n``,
``tpl_wr_en``, ``tpl_wr_addr[9:0]``, ``tpl_wr_data[63:0]``, ``roi_valid``,
``roi_data[63:0]`` and its row markers, the ``cmd_*`` group, ``score_valid``,
``score_data``, ``score_last``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``
and ``scan_out[1:0]``. Every input and output is registered at the partition
edge. The sequencer and the partition are described together in the
specification, because they run in lockstep.
