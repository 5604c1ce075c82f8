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
  ``sg13g2_slgcp_1``. ``test_enable`` is driven from ``scan_en``, so the
  gate is open while the chains shift and follows ``enable`` in a capture.

  Every unit with clock gates of its own has a ``scan_en`` input, driven
  from the top's ``scan_en`` port and taken to the ``test_enable`` pin of
  each of its gates. Gate enables come from flops through little
  logic, the widest being the compare of the template valid bits in the ring
  node. The one exception is the pair of skid entry gates in the stream
  input, whose enable comes from a pin (see below). A gate in front of flops
  with a reset is also open while that reset is asserted, so that the reset
  acts on them in simulation even when it starts low and has no falling
  edge.

``ncc_sync``
  ``clk``, ``rst_n``, ``d``, ``q``; parameter ``WIDTH``. Two flops in series,
  cleared by ``rst_n``.

``ncc_reset_sync``
  ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``. Asserts at once and
  releases after two rising edges of ``clk``. While ``test_mode`` is 1,
  ``rst_n_out`` follows ``rst_n_in`` directly, so a scan capture can assert
  the domain's reset from its pin.

Stream input (``ncc_stream_in``, with ``ncc_decimator`` inside)
---------------------------------------------------------------

====================== === ====================================================================================================
Port                   Dir Function
====================== === ====================================================================================================
``s_axis_*``           --  the top's stream ports
``scan_en``            in  opens every clock gate of the unit
``cfg_valid``          in  the copy of THRESHOLD is valid; ``s_axis_tready`` is low without it
``tpl_wr_en``          out one template store write, from logic, which the top registers before the partitions
``tpl_wr_part[1:0]``   out partition ``angle / 6``, valid with ``tpl_wr_en``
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

A template word stays in the first pipeline stage for four cycles. In each of
them a quarter of its pixels is squared and added to the full-resolution
sums. One cycle behind, one of the four half-resolution pixels that the
decimator has made from an odd-row word is squared and added to the
half-resolution sums. The half-resolution word is written in the cycle after
its template word, so the write port never sees two writes in one cycle.
After the exact last word the full-resolution sums word is written five
cycles after its pop and the half-resolution one six cycles after it. Both
writes use the template's angle, so the next header is taken in the cycle of
the second one at the earliest.

The unit has 20 clock gates. They open when a word moves into the skid
buffer, while a word waits at its head or passes the first stage, when the
decimator takes a word, when a half-resolution word enters the queue, and
while template sums are formed. Of the 903 registers 867 are gated. The
packet state, the word count, the template's angle and the valid bits are
among them, on the gate that runs while a word waits at the head of the skid
buffer, because they change only then. The other 36 stay on ``clk``: the
skid buffer's count and pointers and ``s_axis_tready``, which must keep its
timing, the bank table, which the sequencer's take and release pulses change
at any time, and the share schedule, the half-resolution queue's count and
pointers and a few valid and pulse flags.

The two skid entry gates are the exception to the rule on gate enables.
Their enable is ``s_axis_tvalid`` from the pin, through an AND with
``s_axis_tready`` and the write pointer, so the pin's input delay of 3.75 ns
plus that AND must meet the gate's setup at the rising edge of ``clk`` at
the gate, which comes earlier than at the flops behind it. With the minimum
input delay of 0 ns the path must also be repaired for hold, like the other
stream input flops. Sign-off of run r06 meets both, and hold at the skid
registers is the top's worst at the fast corner (+0.059 ns).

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
``scan_en``          in  opens every clock gate of the unit
``ib_rd_en``         in  read request
``ib_rd_half``       in  half
``ib_rd_addr[6:0]``  in  word address
``ib_rd_grant``      out the request is taken in this cycle
``ib_rd_valid``      out read word valid; words return in request order
``ib_rd_data[63:0]`` out read word
``hres_words0[7:0]`` out half-resolution words written into the memory in half 0 since its last ``roi_start``
``hres_words1[7:0]`` out the same for half 1
==================== === ====================================================================================

Registers that change only when a word moves are clock gated:

===================================== ============================================= ==========
Registers                             Clock runs in a cycle with                    Flops each
===================================== ============================================= ==========
write queue entry ``i`` (4 of them)   a half-resolution write into entry ``i``      72
half-resolution write data and the    ``rst_n`` low, a region header or a word in   80
counters ``hres_words0/1``            the queue
address of full-resolution bank ``b`` a region write or broadcast read on that bank 9
(2 of them)
full-resolution write data            a region write                                64
broadcast word ``roi_data``           a broadcast word at the macro pin register    64
===================================== ============================================= ==========

The half-resolution write data register follows the head of the queue in
every cycle that its clock runs, and the macro takes it in the cycle after a
pop. The queue pointers, the macro controls, the read pipeline flags and the
registers inside the SRAM wrappers run on ``clk``.

Integral (``ncc_integral``)
---------------------------

=================== === ============================================================
Port                Dir Function
=================== === ============================================================
``scan_en``         in  opens every clock gate of the unit
``build_start``     in  pulse: build the image of the region in ``build_half``
``build_half``      in  half of the half-resolution memory to read
``hres_words[7:0]`` in  words of that half already in the memory
``build_rows[5:0]`` out rows of the image finished, 0 to 32; 0 after ``build_start``
``ib_rd_*``         --  the region buffer's read port
``ws_req``          in  request the sums of the 16 x 16 window at ``(ws_cx, ws_cy)``
``ws_cx[3:0]``      in  half-resolution x offset
``ws_cy[3:0]``      in  half-resolution y offset
``ws_valid``        out sums valid, 5 cycles after ``ws_req``
``ws_sum[17:0]``    out sum of the window's pixels; bits 17:16 are 0
``ws_sumsq[25:0]``  out sum of their squares; bits 25:24 are 0
=================== === ============================================================

Window reads go first, and the build waits in a cycle that needs the same
memory. The sequencer requests a window only once ``build_rows`` exceeds
``ws_cy + 15``.

A window of 256 pixels sums to at most 65,280 and its squares to at most
16,646,400, so the image keeps each entry modulo 2^16 and 2^24. The
four-corner difference of a window is exact in those widths, and the upper
bits of ``ws_sum`` and ``ws_sumsq`` are 0.

Bank ``2 * (row >= 16) + (column >= 16)`` holds each entry. All four banks
are read at one address, and each bank's word is added, subtracted or left
out according to whether ``cx`` and ``cy`` are 0:

=============== ========= ========= ========= =========
Case            Bank 0    Bank 1    Bank 2    Bank 3
=============== ========= ========= ========= =========
``cx, cy > 0``  \+        \-        \-        \+
``cy > 0`` only \-        0         \+        0
``cx > 0`` only \-        \+        0         0
both 0          \+        0         0         0
=============== ========= ========= ========= =========

The four words are added in one sum in the third cycle after the request, and
the result is held one more cycle, so that ``ws_sum`` changes exactly 5 cycles
after each request, also when requests come in consecutive cycles.

Each column half keeps two words from the region buffer in two slots with a
read and a write pointer, and the write queue of the build keeps two entries
in the same way. The stage 1 and stage 2 registers of the build load in every
cycle of a build and are read only in the cycle after a valid step.

The unit's registers are clock gated in these groups:

=========================== ============================================ ==========
Registers                   Clock runs in a cycle with                   Flops each
=========================== ============================================ ==========
window request              ``ws_req`` or a request in its first two     14
                            cycles
build schedule, counters,   ``rst_n`` low, ``build_start``, a build      125
pointers, stages 1 and 2    under way or a read word returning
row prefixes                a valid step in stage 1                      68
word queue slot (4)         a word arriving for that slot                64
write queue slot (2)        an entry arriving for that slot              80
window sum                  bank words of a request                      40
window sum output           a window sum                                 40
=========================== ============================================ ==========

The request valid flags and the SRAM pin registers run on ``clk``.

Normalizer (``ncc_normalizer``)
-------------------------------

The normalizer applies the score rule of :doc:`interface` to the sums of one
window. It takes an item every second cycle at most. A template item brings
``St``, ``Stt`` and ``N`` of the scores that follow it, and a score item
brings the window's ``Sw``, ``Sww`` and ``Swt``. Every score leaves exactly
13 cycles after its item, so scores leave in item order. They carry no tag,
and the sequencer counts them to rebuild each tag from the pass it unloads.

=================== === ========================================================================
Port                Dir Function
=================== === ========================================================================
``scan_en``         in  opens every clock gate of the unit
``in_template``     in  pulse: a template item
``in_valid``        in  pulse: a score item
``in_fine``         in  with ``in_template``: 1 for ``N = 1024``, 0 for ``N = 256``
``in_sum[17:0]``    in  ``St`` of a template item, ``Sw`` of a score item
``in_sumsq[25:0]``  in  ``Stt`` of a template item, ``Sww`` of a score item
``in_swt[25:0]``    in  ``Swt`` of a score item
``out_valid``       out a score, 13 cycles after its ``in_valid``
``out_score[15:0]`` out signed Q1.15, as in the interface's score rule
=================== === ========================================================================

Two items (``in_template`` or ``in_valid``) must be at least two cycles
apart. ``in_sum``, ``in_sumsq`` and ``in_swt`` must hold the item's values in
its own cycle and in the next one. A score uses the template item offered
last before it, even when the next template item comes while the score is
still in flight. The unit keeps ``St`` and ``N`` from the template item's
cycle and ``varT`` as a mantissa and exponent from two cycles later, and a
score reads them in its own cycles 0 to 4, so both orders work out. A
negative variance cannot come from real pixels, and the unit scores it as 0,
as for a variance of 0. The clock of the unit runs while an item is in
flight.

Each resource serves a score in two cycles in a row, which is what lets a
new item start every second cycle:

===== ======================================================================================
Cycle Work on a score
===== ======================================================================================
0     first multiplier, ``N*Sww - Sw*Sw`` (of a template item, ``N*Stt - St*St``)
1     first multiplier, ``N*Swt - Sw*St``; subtraction gives ``varW``
2     subtraction gives ``num``; leading-one shifter on ``varW`` (of a template item, ``varT``)
3     shifter on ``|num|``; second multiplier, ``mw*mt``
4     second multiplier, ``mn*mn``; ``mq``; sum of the exponents
5     ``mp``; exponent difference ``d``; divider unit 0 takes the score
6, 7  divider unit 0, three restoring steps a cycle
8, 9  divider unit 1, three steps a cycle
10,11 divider unit 2, two steps a cycle
12    shift by ``-d``, saturation and sign
13    ``out_valid``
===== ======================================================================================

The 18 x 18 products are formed as two 18 x 9 partial products with a
register between them. The divider forms ``q0 >> 1`` in 16 steps rather than
``q0``. The rule shifts ``q0`` right by at least one place whenever
``d < 1`` and saturates for every ``d >= 1``, so the lowest bit of ``q0``
never reaches the score.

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

The list's clock runs only in a cycle with ``clear`` or ``in_valid``, through
a gate at the top. No register changes in other cycles, so the gate loses no
update.

Result (``ncc_result``)
-----------------------

======================= === =========================================
Port                    Dir Function
======================= === =========================================
``scan_en``             in  opens every clock gate of the unit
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

The waiting register keeps the 50 bits of the word that are not fixed, and it
is written by every push, since it is read only while a word waits. The
output register keeps all 64 bits and loads only when it takes a new word, so
``m_axis_tdata`` keeps the last word while ``m_axis_tvalid`` is low. The
waiting register is clock gated by ``push``, and the output register by
``push``, a waiting word or ``rst_n`` low.

Ring node (``ncc_ring_node``)
-----------------------------

======================= === =====================================================================
Port                    Dir Function
======================= === =====================================================================
``ring_clk``            in  ring clock
``scan_en``             in  opens every clock gate of the unit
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

The held data of both crossings and their destinations are clock gated by the
toggle conditions that load them: ``threshold_hold`` by the THRESHOLD send on
``ring_clk``, ``cfg_threshold`` by its arrival on ``clk``, ``snapshot_hold`` by
the snapshot send on ``clk``, and RESULTS, ERRORS and the valid bits by the
snapshot's arrival on ``ring_clk``. The status counters and the ``clk`` copy of
the valid bits run only in a cycle with an event, a change of ``st_valid`` or
``rst_n`` low. The synchronizers, the handshake flops and the ring's
pass-through register run on their free clocks.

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
``scan_en``           in  scan shift enable of the stitched chains, which also opens every clock gate in the partition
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
``cmd_lanes = 0xFFFF``. Pass ``n`` is unloaded during pass ``n + 1``. The
sequencer sends ``cmd_unload`` to partition ``p`` in cycle ``S + 5 + 34 p``
after the start of pass ``n``, which gives the normalizer two cycles for each
of the partition's 17 beats. The sums word goes to the normalizer as a
template item four cycles after the command, and lane ``j`` as a score item
in cycle ``S + 11 + 34 p + 2 j``. A lane's beat waits in an eight-word buffer
until then. The sequencer requests the window sums of ``(cx, cy)`` from the
integral unit so that they return in the cycle in which lane ``cx`` is
loaded into the normalizer's inputs. A pass is started back to back only
while the integral image holds the rows that the previous pass's unload
needs, and the unload of the last pass waits for them.

In refinement one partition runs, with ``cmd_lanes = 0x0007``,
``cmd_level = 0`` and ``cmd_offset = bx % 8``, three passes for each top-4
entry, all back to back. Each pass is unloaded in cycle ``S + 5`` after its
start, and only beats 1 to 3 are scored. The first coarse pass of the next
component follows the last refinement pass without a gap when the next
region is stored. The sequencer leaves a gap only between the coarse phase
and refinement, where it waits until the last coarse score is in the top-4
list (about 185 cycles), and before the first pass of a component that was
not yet stored.

Unload pace
~~~~~~~~~~~

Cycles here count from the start of pass ``n``, as above. Partition ``p``
of a coarse pass gets its unload command in ``u_p = S + 5 + 34 p``. Its beat
``b`` (0 for the sums word, ``j + 1`` for lane ``j``) is at the partition's
pins in ``u_p + 2 + b`` and in the sequencer's beat register one cycle later.
The sums word reaches the normalizer as a template item in ``u_p + 4`` and
lane ``j`` in ``u_p + 6 + 2 j``, so the normalizer sees the 17 items of a
partition in the 34 cycles before the next partition's template item, an
item every second cycle without a gap. Lane ``j`` is written into word
``j % 8`` of the lane buffer at the end of ``u_p + 4 + j`` and read at the
end of ``u_p + 5 + 2 j``. The buffer holds 8 lanes at its fullest, in cycles
``u_p + 19`` to ``u_p + 21``, and at the end of ``u_p + 19`` lane 15 is
written into the word that lane 7 is read from in that cycle. The window
sums of lane ``j`` are requested in ``u_p + 2 j`` and return five cycles
later, in the cycle in which the lane is loaded. A score leaves the
normalizer 13 cycles after its item.

=================================== ================= =========== ========================
Event                               Coarse            Coarse,     Refinement, ``S = 1024``
                                                      ``S = 256``
=================================== ================= =========== ========================
unload command of partition ``p``   ``S + 5 + 34 p``  261 to 363  ``S + 5`` = 1029
last beat at the pins               ``S + 125``       381         ``S + 23`` = 1047
template item of partition ``p``    ``S + 9 + 34 p``  265 to 367  ``S + 9`` = 1033
last score item                     ``S + 143``       399         ``S + 15`` = 1039
last window sums request            ``S + 137``       393         none
lane buffer full (8 lanes)          ``S + 24 + 34 p`` 280 to 382  at most 2 lanes
end of the unload engine            ``S + 142``       398         ``S + 14`` = 1038
last score out of the normalizer    ``S + 156``       412         ``S + 28`` = 1052
last coarse score in the top-4 list ``S + 157``       413         none
=================================== ================= =========== ========================

The partition's rules hold at every pace that the sequencer runs:

* Coarse passes back to back, ``S = 256`` and the next pass at ``t = 256``.
  The commands come at least ``S + 5`` = 261 and at most
  ``t + S' + 5 - 16 = 501``, 34 cycles apart against the 17 that the rule
  asks for. The last score leaves the normalizer in cycle 412, before the
  next pass ends in 511 and 105 cycles before the next unload command in
  517. The issue engine starts the next pass back to back only when the
  integral image holds row ``cy + 15``, and the window sums of this unload
  are all requested by cycle 393, inside the next pass, so that condition
  still covers the whole unload.
* The last coarse pass before refinement. No pass follows until the last
  coarse score is in the list (``coarse_done``), which is in cycle 413, and
  the first refinement pass then starts after its 24 prefetch cycles, about
  185 cycles after the last coarse pass has ended. The count of 6,144 coarse
  scores sets ``coarse_done``, so the wait follows the slower unload by
  itself. The last window read of the component is requested in cycle 393,
  before the unload engine ends in cycle 398 and lets the next region's
  integral build start.
* Refinement passes, ``S = 1024``, back to back. The command in 1029 is far
  inside ``t + S' + 5 - 16 = 2037``, and the four items (the sums word and
  lanes 0 to 2) reach the normalizer in 1033 to 1039. The last score leaves
  in 1052, the same cycle as in release 1.0, because lane 2 reaches the
  normalizer three cycles later and the normalizer takes three cycles less.
* A component following another. The first coarse pass of the next
  component follows the last refinement pass back to back, ``t = 1024`` and
  ``S' = 256``, so the refinement command in 1029 meets
  ``t + S' + 5 - 16 = 1269``, and the last refined score leaves in 1052,
  before the coarse pass ends in 1279. The result word is pushed only after
  the 36th refined score, so it cannot be formed before the last one.

Only the wait between the coarse phase and refinement grows. The last coarse
score used to enter the list in cycle ``S + 93`` and now does in
``S + 157``, so every component takes 64 cycles more, both back to back and
alone. With the figures of release 1.0 that gives 37,047 and 37,602 cycles
against the limit of 40,000, which leaves 2,953 and 2,398 cycles.

Measured
~~~~~~~~

These are the figures of the main bench's workload run on the RTL of
release 1.1, where all 12 runs of the bench pass:

==================== =========== =========== ======
Figure               Release 1.0 Release 1.1 Limit
==================== =========== =========== ======
``component_cycles`` 36,983      37,047      40,000
``isolated_cycles``  37,538      37,607      40,000
==================== =========== =========== ======

The sustained figure is the one derived above. From idle the bench gives 5
cycles more than the derivation, and those come with the stream input's new
template pace, since the normalizer change alone gave 37,602. The margins
are 2,953 and 2,393 cycles. On the same RTL ``make pace-checks`` saw 432
passes end and 26,304 normalizer items with no failure, and
``make normalizer-test`` compared 3,862 scores and their cycles with the
model's with no failure. Synthesis gives the normalizer 5,481 cells
(release 1.0: 11,514) and the sequencer 5,365 (5,068).
