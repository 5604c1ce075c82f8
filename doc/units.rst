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

====================== === ====================================================================================================
Port                   Dir Function
====================== === ====================================================================================================
``s_axis_*``           --  the top's stream ports
``cfg_valid``          in  the copy of THRESHOLD is valid; ``s_axis_tready`` is low without it
``tpl_wr_en``          out one template store write
``tpl_wr_part[1:0]``   out partition ``angle / 6``
``tpl_wr_addr[9:0]``   out store address, layout below
``tpl_wr_data[63:0]``  out store word
``tpl_valid[23:0]``    out angle valid bits
``roi_start``          out pulse at an accepted region header; ``roi_start_bank`` gives its bank
``roi_start_bank``     out bank (full-resolution bank and half-resolution half) of that region
``roi_wr_en``          out one full-resolution region write
``roi_wr_bank``        out bank
``roi_wr_addr[8:0]``   out word address, ``8 * row + word``
``roi_wr_data[63:0]``  out region word
``hres_wr_en``         out one half-resolution write, only while ``hres_wr_ready``
``hres_wr_half``       out half
``hres_wr_addr[6:0]``  out word address, ``4 * row + word``
``hres_wr_data[63:0]`` out half-resolution word
``hres_wr_ready``      in  the write queue can take a word
``comp_valid``         out the oldest region not yet taken by the sequencer has been accepted
``comp_stored``        out and its last word has been accepted
``comp_tag[15:0]``     out its tag
``comp_bank``          out its bank
``comp_error[1:0]``    out bit 0 length error, bit 1 template error
``comp_take``          in  pulse: the sequencer has taken that region
``comp_release``       in  pulse: the oldest taken region's result is formed; its bank is free
``ev_error``           out pulse for each dropped packet or template error (not for region errors, which ``ncc_result`` counts)
====================== === ====================================================================================================

Region banks alternate, starting at 0 after reset. A region header is taken
only while a bank is free, and a template header only while no region is
held.

Template store layout, per partition, for local angle ``l`` (0 to 5):

================== ===== ===========================================================================
Address            Words Contents
================== ===== ===========================================================================
``128*l + i``      128   full-resolution payload word ``i``
``768 + 32*l + i`` 32    half-resolution word ``i``: row ``i / 2``, pixels ``8 * (i % 2)`` to ``+7``
``960 + 2*l``      1     full-resolution sums
``961 + 2*l``      1     half-resolution sums
================== ===== ===========================================================================

A sums word holds the sum of the pixels in bits 31:0 and the sum of their
squares in bits 63:32. Address bit 9 selects the bank.

Region buffer (``ncc_region_buffer``)
-------------------------------------

It takes the ``roi_*`` and ``hres_*`` writes above, broadcasts words to the
partitions for the sequencer, and gives the integral unit a read port:

==================== === ====================================================================================
Port                 Dir Function
==================== === ====================================================================================
``ib_rd_en``         in  read request
``ib_rd_half``       in  half
``ib_rd_addr[6:0]``  in  word address
``ib_rd_grant``      out the request is taken in this cycle
``ib_rd_valid``      out read word valid; words return in request order
``ib_rd_data[63:0]`` out read word
``hres_words0[7:0]`` out half-resolution words written into the memory in half 0 since its last ``roi_start``
``hres_words1[7:0]`` out the same for half 1
==================== === ====================================================================================

Integral (``ncc_integral``)
---------------------------

=================== === ============================================================
Port                Dir Function
=================== === ============================================================
``build_start``     in  pulse: build the image of the region in ``build_half``
``build_half``      in  half of the half-resolution memory to read
``hres_words[7:0]`` in  words of that half already in the memory
``build_rows[5:0]`` out rows of the image finished, 0 to 32; 0 after ``build_start``
``ib_rd_*``         --  the region buffer's read port
``ws_req``          in  request the sums of the 16 x 16 window at ``(ws_cx, ws_cy)``
``ws_cx[3:0]``      in  half-resolution x offset
``ws_cy[3:0]``      in  half-resolution y offset
``ws_valid``        out sums valid, a fixed number of cycles after ``ws_req``
``ws_sum[17:0]``    out sum of the window's pixels
``ws_sumsq[25:0]``  out sum of their squares
=================== === ============================================================

Window reads go first, and the build waits in a cycle that needs the same
memory. The sequencer requests a window only once ``build_rows`` exceeds
``ws_cy + 15``.

Normalizer (``ncc_normalizer``)
-------------------------------

=================== === ==============================================
Port                Dir Function
=================== === ==============================================
``in_valid``        in  one score a cycle
``in_fine``         in  1 for ``N = 1024``, 0 for ``N = 256``
``in_swt[25:0]``    in  sum of window times template
``in_sw[17:0]``     in  window sum
``in_sww[25:0]``    in  window sum of squares
``in_st[17:0]``     in  template sum
``in_stt[25:0]``    in  template sum of squares
``in_tag[15:0]``    in  carried with the score
``out_valid``       out a fixed number of cycles after ``in_valid``
``out_score[15:0]`` out signed Q1.15, as in the interface's score rule
``out_tag[15:0]``   out ``in_tag`` of the same score
=================== === ==============================================

Top-4 list (``ncc_top4``)
-------------------------

=================== === =======================================================
Port                Dir Function
=================== === =======================================================
``clear``           in  empty the list
``in_valid``        in  offer a score
``in_score[15:0]``  in  signed score
``in_tag[12:0]``    in  angle in 12:8, ``cx`` in 7:4, ``cy`` in 3:0
``ent_valid[3:0]``  out entry ``k`` is filled
``ent_score[63:0]`` out entry ``k`` in bits ``16k+15:16k``, entry 0 the highest
``ent_tag[51:0]``   out entry ``k`` in bits ``13k+12:13k``
=================== === =======================================================

A score offered in cycle ``t`` is in the outputs from cycle ``t + 1``.

Result (``ncc_result``)
-----------------------

======================= === =========================================
Port                    Dir Function
======================= === =========================================
``push``                in  one result, only while ``ready``
``ready``               out the two-word buffer has room
``res_tag[15:0]``       in  region tag
``res_error[1:0]``      in  bit 0 length, bit 1 template
``res_score[15:0]``     in  best refined score
``res_x[4:0]``          in  full-resolution x offset, 0 to 31
``res_y[4:0]``          in  full-resolution y offset
``res_angle[4:0]``      in  angle 0 to 23
``cfg_threshold[15:0]`` in  the copy of THRESHOLD
``m_axis_*``            --  the top's result ports
``ev_result``           out pulse for each word taken by the receiver
``ev_error``            out pulse for each error result pushed
======================= === =========================================

Ring node (``ncc_ring_node``)
-----------------------------

======================= === =====================================================================
Port                    Dir Function
======================= === =====================================================================
``ring_clk``            in  ring clock
``ring_rst_n``          in  ring reset, already through its own ``ncc_reset_sync``
``ring_*``              --  the top's ring ports
``clk``, ``rst_n``      in  ``clk`` and its reset, already synchronized
``cfg_threshold[15:0]`` out the ``clk`` copy of THRESHOLD
``cfg_valid``           out the copy equals the register as last sent, since both resets ended
``st_valid[23:0]``      in  template valid bits
``ev_result``           in  pulse per result word sent
``ev_error_stream``     in  ``ncc_stream_in``'s ``ev_error``
``ev_error_result``     in  ``ncc_result``'s ``ev_error``; both count when they come in one cycle
======================= === =====================================================================

The counters behind RESULTS and ERRORS are in the ``clk`` half of the node.

Correlator partition (``ncc_correlator``)
-----------------------------------------

The partition scores ``LANES`` adjacent positions of one template row pass.
Its template store sends one template pixel a cycle to every lane, and its
window gives lane ``j`` the region pixel under it. The top starts every pass
and every unload and broadcasts the region words of each template row one
row ahead, so no ready crosses the edge and the four partitions run in
lockstep. Every functional input is captured by a flop at the edge (the data
inputs with an enable) and every output comes from a flop.

===================== === ===============================================================================================================
Port                  Dir Function
===================== === ===============================================================================================================
``clk``, ``rst_n``    in  clock and the top's synchronized reset
``tpl_wr_en``         in  one template store write, only while no pass runs
``tpl_wr_addr[9:0]``  in  store address, in the layout of ``ncc_stream_in``
``tpl_wr_data[63:0]`` in  store word
``roi_valid``         in  a region word for this partition
``roi_first``         in  the word is the first of a template row's words
``roi_data[63:0]``    in  region word, first pixel in bits 7:0
``cmd_start``         in  start a pass with the parameters below
``cmd_level``         in  1 half resolution (coarse), 0 full resolution (refinement)
``cmd_angle[2:0]``    in  local angle ``l``, 0 to 5
``cmd_lanes[15:0]``   in  lanes that run in the pass; the others are clock gated
``cmd_offset[2:0]``   in  window offset of lanes 0 to 2, ``bx % 8`` in refinement, 0 in coarse
``cmd_unload``        in  send the last finished pass's results
``score_valid``       out one unload beat
``score_last``        out the last beat of an unload
``score_data[43:0]``  out beat 0: template sums, sum in 17:0 and sum of squares in 43:18; beat ``j + 1``: lane ``j``'s 26-bit sum in 25:0
``scan_en``           in  scan shift enable, used only by the stitched chains
``test_mode``         in  opens every clock gate in the partition
``scan_in[1:0]``      in  chain inputs
``scan_out[1:0]``     out chain outputs, tied low in the RTL and stitched in layout
===================== === ===============================================================================================================

``score_valid``, ``score_last`` and ``score_data`` are 0 between unloads, so
the top may OR the four partitions. The widths are for ``LANES = 16``;
``cmd_lanes`` has ``LANES`` bits, an unload ``LANES + 1`` beats, and a
row pass covers ``LANES`` positions.

Pass schedule
~~~~~~~~~~~~~

Cycles below count at the partition's pins, with cycle 0 the one in which
``cmd_start`` is high. A pass has ``S`` steps of one template pixel each, in
``R`` rows of ``R`` pixels: ``S = 256`` and ``R = 16`` at half resolution,
``S = 1024`` and ``R = 32`` at full resolution. Step ``s`` is template pixel
``(s / R, s % R)``.

============================================ =====================================================
Event                                        Cycle
============================================ =====================================================
address of step ``s``                        ``s + 2``
template pixel in the lanes' input registers ``s + 6``
window holds row ``k``                       from ``kR + 6``, shifting one pixel a cycle
product of step ``s``                        ``s + 7``
last sum in the holding registers            from ``S + 7``
sums word read                               in step ``S - 1``, held from ``S + 4``
next ``cmd_start``                           ``S`` or later; at ``S`` the passes run without a gap
============================================ =====================================================

The template store reads word ``768 + 32 l + s / 8`` at half resolution and
``128 l + s / 8`` at full resolution, and in the last step the sums word
``960 + 2 l + cmd_level``. Lane ``j`` adds ``W[j + c] * T[r][c]`` at step
``(r, c)``, where ``W`` is the region row of template row ``r``; lanes 0 to 2
read ``W[j + cmd_offset + c]``. A lane that is off in ``cmd_lanes`` keeps the
sum of the last pass that it ran.

The words of template row ``k`` must reach the pins, one a cycle and in
order, the first with ``roi_first``, in cycles ``(k - 1) R + 4`` to
``kR + 3``. So the words of row 0 come in the ``R`` cycles before cycle 4,
the words of each later row during the row before it, and in back-to-back
passes the next pass's row 0 during the current pass's last row. A row's
words must also come after the window of the row before it has closed,
which matters when a full-resolution pass follows a half-resolution one
without a gap: its row 0 then has cycles -12 to 3.

=============== =========== ======================================================
Level           Words a row Contents of row ``k``
=============== =========== ======================================================
half resolution 4           half-resolution row ``cy + k``, words 0 to 3
full resolution 6           full-resolution words ``8 (y + k) + bx / 8`` to ``+5``
=============== =========== ======================================================

The window keeps 41 pixels, enough for lane 2 at offset 7, so the last 7
pixels of word 5 are not used, and a word address past the end of a region
row may run into the next row.

An unload command in cycle ``u`` sends beats in cycles ``u + 2`` to
``u + 2 + LANES``: the sums word of the last finished pass and then lanes 0
to ``LANES - 1``. It must come in cycle ``S + 5`` or later, and early enough
that its last beat leaves before the next pass overwrites the holding
registers: ``u <= t + S' + 5 - LANES`` for a next pass started in cycle ``t``
with ``S'`` steps. Two unloads must be ``LANES + 1`` cycles apart.

The partition clock runs while an input register holds a write, a region word
or a command, while a pass has a step in its pipe, and while an unload runs.
A lane's clock runs while the lane has a pixel in its input or product
register, so lanes switched off in ``cmd_lanes`` and idle partitions are
gated.

How the sequencer drives the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's registers drive ``cmd_*`` of all four partitions, and the
region buffer's broadcast register drives ``roi_first`` and ``roi_data`` of
all four and a ``roi_valid`` of each. The sequencer asks the region buffer
for each word:

==================== === ======================================================
Port                 Dir Function
==================== === ======================================================
``bcast_req``        in  read one region word and broadcast it
``bcast_full``       in  1 full-resolution bank, 0 half-resolution half
``bcast_bank``       in  bank or half of the component
``bcast_addr[8:0]``  in  word address, ``8 * row + word`` or ``4 * row + word``
``bcast_first``      in  the word is the first of its template row
``bcast_parts[3:0]`` in  the partitions whose ``roi_valid`` is set
``roi_valid[3:0]``   out one ``roi_valid`` a partition
``roi_first``        out to every partition
``roi_data[63:0]``   out to every partition, and to the sequencer's window sums
==================== === ======================================================

A broadcast read goes ahead of the integral's reads and the queued
half-resolution writes, so a word requested in cycle ``q`` is always at the
partitions' pins in cycle ``q + 4``, and the sequencer
requests the words of each row in the row slot before it, in the first 4
cycles of a half-resolution slot and every fourth cycle of a full-resolution
one. The spacing at full resolution gives the sequencer four cycles a word
to form the window sums of lanes 0 to 2 (two pixels a cycle) from the same
broadcast words.

In the coarse phase every partition gets the same ``cmd_start`` every 256
cycles, for ``l`` from 0 to 5 and ``cy`` from 0 to 15, with
``cmd_lanes = 0xFFFF``. Pass ``n`` is unloaded during pass ``n + 1``: the
sequencer sends ``cmd_unload`` to partition ``p`` in cycle ``S + 5 + 17 p``
after the start of pass ``n``, and requests the window sums of
``(cx, cy)`` from the integral unit so that they return in the cycle in
which the beat of lane ``cx`` reaches it. A pass is started back to back only
while the integral image holds the rows that the previous pass's unload
needs, and the unload of the last pass waits for them.

In refinement one partition runs, with ``cmd_lanes = 0x0007``,
``cmd_level = 0`` and ``cmd_offset = bx % 8``, three passes for each top-4
entry, all back to back. Each pass is unloaded in cycle ``S + 5`` after its
start, and only beats 1 to 3 are scored. The first coarse pass of the next
component follows the last refinement pass without a gap when the next
region is stored. The sequencer leaves a gap only between the coarse phase
and refinement, where it waits until the last coarse score is in the top-4
list (about 120 cycles), and before the first pass of a component that was
not yet stored.
