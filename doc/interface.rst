Interface
=========

The matcher has one clock domain for the image path (``clk``, 120 MHz or,
in the 133 MHz grade of release 1.2, 7.5 ns) and
one for the configuration ring (``ring_clk``, 25 MHz, asynchronous). Image
data arrives on a 64-bit AXI4-Stream slave, results leave on a 64-bit
AXI4-Stream master, and the host reads and writes registers over the ring.

Ports
-----

======================= === ============ ========================================================
Port                    Dir Clock        Function
======================= === ============ ========================================================
``clk``                 in               image path clock, 8.333 ns at most (7.5 ns in the 133 MHz grade)
``rst_n``               in               ``clk`` domain reset, active low, asynchronous assertion
``ring_clk``            in               ring clock, 40 ns
``ring_rst_n``          in               ring domain reset, active low, asynchronous assertion
``s_axis_tdata[63:0]``  in  ``clk``      stream payload
``s_axis_tvalid``       in  ``clk``      stream word valid
``s_axis_tlast``        in  ``clk``      last word of a packet
``s_axis_tready``       out ``clk``      the matcher takes the word in this cycle
``m_axis_tdata[63:0]``  out ``clk``      result word
``m_axis_tvalid``       out ``clk``      result word valid
``m_axis_tlast``        out ``clk``      always 1 with ``m_axis_tvalid``: a result is one word
``m_axis_tready``       in  ``clk``      the receiver takes the word in this cycle
``ring_in_valid``       in  ``ring_clk`` a frame arrives
``ring_in_data[31:0]``  in  ``ring_clk`` frame
``ring_out_valid``      out ``ring_clk`` a frame leaves
``ring_out_data[31:0]`` out ``ring_clk`` frame
``scan_en``             in  both         scan shift enable, which also opens every clock gate
``test_mode``           in               1 in scan test: each domain's reset follows its own pin
``scan_in[8:0]``        in  both         scan chain inputs (chain 8 on ``ring_clk``)
``scan_out[8:0]``       out both         scan chain outputs
======================= === ============ ========================================================

Every input is captured by a flop, with at most an enable mux ahead of it,
and every output comes from a flop, with two exceptions. ``m_axis_tready``
drives the hold enable of the result registers directly, because a
registered ready would present an accepted word a second time.
``ring_in_valid`` and ``ring_in_data`` pass through the frame decode and the
response select before the ``ring_out_data`` flop, which keeps the
pass-through to one cycle.
``s_axis_tvalid`` also enables the clock gates of the stream's skid entries,
and :doc:`units` gives that path's timing.

``scan_en`` and ``test_mode`` must be 0 in functional operation. In scan
test ``test_mode`` is 1 throughout. The clock gates are open while
``scan_en`` is 1 and follow their enables in a capture, and the tester holds
``rst_n`` and ``ring_rst_n`` high while it shifts and may pull either low in
a capture to clear its domain.

Image stream
------------

A packet is a header word followed by payload words, and ends with the word
that has ``s_axis_tlast`` set. A word moves when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The header is the first word after reset or
after a word with ``s_axis_tlast``.

Header word:

====== =============================================================
Bits   Field
====== =============================================================
3:0    kind: 1 template, 2 region, any other value an unknown packet
12:8   angle index 0 to 23 (template only)
31:16  tag (region only)
others ignored
====== =============================================================

Payload words carry eight 8-bit pixels, the first pixel of the word in bits
7:0 and the eighth in bits 63:56. Rows are sent top to bottom and each row
left to right.

======== ======= ============= ===============================================
Packet   Image   Payload words Word ``i``
======== ======= ============= ===============================================
template 32 x 32 128           row ``i / 4``, pixels ``8 * (i % 4)`` to ``+7``
region   64 x 64 512           row ``i / 8``, pixels ``8 * (i % 8)`` to ``+7``
======== ======= ============= ===============================================

Angles 0 to 11 are the templates near the nominal orientation and 12 to 23
the same angles flipped for polarity. The host rotates and flips them before
sending.

Packets take effect in stream order. A template packet waits until every
region accepted before it has produced its result. Because
``s_axis_tready`` comes from a flop, the header and at most one further word
can be taken before it falls, and a two-word skid buffer holds them. Nothing
is written until those results have been formed.

Template words are then taken at one every four cycles, with
``s_axis_tready`` pacing the source, so a template takes at most 514 cycles.
Each of its 128 words takes four, and two more follow the last word while
the two sums words are written, after which the next header can be taken.
With its header a template occupies the stream for at most 515 cycles, and
all 24 angles load in at most 12,360 cycles (103 us). A template that
follows an idle stream is quicker, because its first payload words are taken
on consecutive cycles into the skid buffer, and takes 507 cycles to the next
header. Template loads lie outside the 40,000-cycle
figure of a component, and at this rate the matcher forms the sums of a
template with three 8-bit squarers instead of twelve, a quarter of the
word's pixels a cycle.

Region words are taken at one a cycle while a region buffer is free. At most
two regions are held, one being matched and one waiting.

Packet errors
~~~~~~~~~~~~~

========================================= ===================================================================================================
Case                                      Outcome
========================================= ===================================================================================================
template header, angle 0 to 23            the angle's valid bit is cleared at once
template of exactly 128 words             sums written, valid bit set at its last word
template shorter or longer than 128 words consumed to ``s_axis_tlast``; the valid bit stays clear; writes stop after 128 words; error counted
template header with angle 24 to 31       consumed, nothing written, no valid bit changed, error counted
region of exactly 512 words, all 24 valid matched, one result
region of another length                  consumed, one result with the length error flag
region while any template is not valid    consumed, one result with the template error flag
packet of unknown kind                    consumed, no result, error counted
========================================= ===================================================================================================

Every region yields exactly one result, so results stay one for one with
regions. A region that is both of the wrong length and early gets both
error flags. ERRORS counts each failing packet once, whatever its flags. A header word with ``s_axis_tlast`` set is a packet of no payload.
The valid bits are read at the region's header.

Matching
--------

Let ``I`` be the region and ``T`` a template, both 8-bit unsigned.

Half resolution
~~~~~~~~~~~~~~~

Both the region and every template are decimated by the 2x2 mean, rounded
half up::

    h[y][x] = (p[2y][2x] + p[2y][2x+1] + p[2y+1][2x] + p[2y+1][2x+1] + 2) >> 2

The half-resolution region is 32 x 32 and each half-resolution template
16 x 16.

Score
~~~~~

For a window ``W`` of ``N`` pixels under a template ``T`` the sums are
``Sw = sum(W)``, ``Sww = sum(W*W)``, ``St = sum(T)``, ``Stt = sum(T*T)`` and
``Swt = sum(W*T)``. Then::

    num  = N*Swt - Sw*St           signed
    varW = N*Sww - Sw*Sw           0 or more
    varT = N*Stt - St*St           0 or more

The score is a signed Q1.15 value, ``sign(num) * num^2 / (varW * varT)``,
computed exactly as follows. ``norm(v)`` of a positive integer ``v`` with
``b`` significant bits is the pair ``(m, e)`` with ``e = b - 18`` and
``m = floor(v * 2^-e)``, so ``2^17 <= m < 2^18``; ``e`` may be negative.

1. If ``num``, ``varW`` or ``varT`` is 0, the score is 0.
2. ``(mn, en) = norm(|num|)``, ``(mw, ew) = norm(varW)``, ``(mt, et) = norm(varT)``.
3. ``(mp, ep) = norm(mn * mn)``, ``(mq, eq) = norm(mw * mt)``.
4. ``d = (2*en + ep) - (ew + et + eq)``.
5. ``q0 = floor(mp * 2^16 / mq)``, which is below ``2^17``.
6. If ``d >= 2``, ``q = 2^17``. If ``d <= -16``, ``q = 0``. Otherwise ``q = q0 >> (1 - d)``.
7. If ``num > 0`` the score is ``min(q, 32767)``. If ``num < 0`` it is ``-min(q, 32768)``.

Every truncation is toward zero, as written. A window equal to the template,
or to ``a*T + b`` with ``a`` a power of two, gives identical mantissas and
``q = 2^15``, which saturates to 0x7FFF. A window ``255 - T`` gives 0x8000.
Other perfect matches can come out a few counts below 0x7FFF.

Schedule of scores
~~~~~~~~~~~~~~~~~~

The coarse pass scores every angle ``a`` (0 to 23) at every half-resolution
offset ``(cx, cy)``, 0 to 15 each, with ``N = 256``: the window is
``h[cy + r][cx + c]`` for ``r, c`` in 0 to 15. Angle ``a`` is held by
partition ``a / 6`` as its local angle ``a % 6``. Scores are offered to the
top-4 list in this order::

    for local angle l in 0..5, for cy in 0..15, for partition p in 0..3,
    for cx in 0..15: angle 6*p + l

The list holds four entries in falling order. A score enters ahead of the
first entry that it is strictly greater than, or in the first empty place,
and the last entry drops out. Earlier scores therefore win ties.

The refinement pass takes the four entries in list order. For an entry at
``(cx, cy)`` it scores the full-resolution offsets ``(bx + j, by + r)`` for
``r`` and ``j`` in 0 to 2, with ``bx = max(2*cx - 1, 0)`` and
``by = max(2*cy - 1, 0)``, and ``N = 1024``: the window is
``I[y + r'][x + c']`` for ``r', c'`` in 0 to 31. The order is entry, then
``r``, then ``j``. The best of these 36 scores is kept, and a later score
replaces it only when strictly greater. Since ``cx`` is at most 15, the
full-resolution offset 32 is never scored.

Result word
-----------

===== =======================================================================
Bits  Field
===== =======================================================================
15:0  tag of the region
31:16 best refined score, signed Q1.15
39:32 x offset, ``x - 16``, signed
47:40 y offset, ``y - 16``, signed
51:48 angle ``a % 12`` of the best score
52    polarity: 1 when ``a`` is 12 or more
53    presence: the best score is greater than or equal to THRESHOLD (signed)
55:54 0
56    length error: the region had the wrong number of words
57    template error: a template was not valid at the region's header
63:58 0
===== =======================================================================

When an error bit is set, bits 55:16 are 0.

Throughput
----------

With all templates loaded, a component that finds the matcher idle takes
at most 40,000 ``clk`` cycles from its region header to its result word. When regions follow each
other without a gap in the stream and results are taken at once, a result
leaves at most every 40,000 cycles. The next region streams into the other
buffer while the current one is matched.

Ring
----

The ring carries one 32-bit frame a ``ring_clk`` cycle, qualified by
``ring_in_valid``. The node passes every frame on after one cycle. A read or
write addressed to it leaves as a response in the same place on the ring;
every other frame leaves unchanged.

Frame:

===== ==================================================
Bits  Field
===== ==================================================
31:30 operation: 0 read, 1 write, 2 response, 3 reserved
29:24 node address; this node is 0x21
23:20 register
19:16 status in a response; ignored in a request
15:0  write data, or read data in a response; ignored in a read request
===== ==================================================

A response keeps the node address and register of its request. For a write
its data field holds the written value.

====== ============================================================
Status Meaning
====== ============================================================
0      done
1      no such register (7 to 15); a read returns data 0
2      register is read-only
3      refused: the node does not see the ``clk`` domain out of reset, nothing was written
====== ============================================================

Registers
~~~~~~~~~

=== ========= ==== ====== =============================================================
Reg Name      Type Reset  Contents
=== ========= ==== ====== =============================================================
0   ID        RO   0x4E43 identifies the matcher
1   THRESHOLD RW   0x4000 presence threshold, signed Q1.15
2   STATUS    RO   0      bit 0: the ``clk`` domain is out of reset and holds THRESHOLD; bits 15:1 read 0
3   RESULTS   RO   0      result words sent, modulo 2^16
4   ERRORS    RO   0      error results and dropped packets, modulo 2^16
5   VALID_LO  RO   0      valid bits of angles 15 to 0
6   VALID_HI  RO   0      valid bits of angles 23 to 16 in bits 7:0; bits 15:8 read 0
=== ========= ==== ====== =============================================================

Registers 3 to 6 come from a snapshot that the ``clk`` domain sends whenever
one of them changes and the previous snapshot has arrived. A read returns one
whole snapshot, never a mix of two. The ``clk`` domain holds a copy of
THRESHOLD. The ring node sends the register to the copy after every write
and after either reset ends. A write that arrives while a transfer is in
flight is sent when that transfer has arrived, so the copy always ends equal
to the register. STATUS bit 0 is 0 from a THRESHOLD write until its copy has
been acknowledged. Presence is decided against the copy as it stands when
the result is formed.

The copy takes a THRESHOLD write within 10 ``ring_clk`` cycles of its
response, and STATUS bit 0 returns within 16. A change of registers 3 to 6
can be read within 16 ``ring_clk`` cycles, unless ``rst_n`` falls first.
Each domain sees the other's reset start and end within three cycles of its
own clock.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each domain learns of the other's reset
only through its own synchronizer, so no flop of one domain is cleared
asynchronously by the other's reset.

============== =================================================
Reset          Minimum low time
============== =================================================
``rst_n``      160 ns at any ``clk`` period (4 ``ring_clk`` cycles)
``ring_rst_n`` 160 ns
============== =================================================

The minimum covers the reset's own synchronizer and three cycles of the
other domain's clock, so the other domain always sees the reset.

``rst_n`` alone
  Every ``clk`` flop returns to its reset value. All template valid bits
  clear, queued and running components are lost with no result, and a result
  word that was offered but not taken is lost. ``s_axis_tready`` and
  ``m_axis_tvalid`` are low. The ring node refuses writes to THRESHOLD with
  status 3 from when it sees the reset until it sees it end, and STATUS
  bit 0 reads 0. Registers 3 to 6 keep the last snapshot that arrived before
  the reset, which can miss the changes of the last 16 ``ring_clk`` cycles
  before ``rst_n`` fell, while ``rst_n`` is low and until the first snapshot
  after it arrives, within 10 ``ring_clk`` cycles after it ends. After the
  reset ends the ring node sends THRESHOLD again, and ``s_axis_tready``
  stays low until the copy has arrived.

``ring_rst_n`` alone
  Every ring register returns to its reset value. Frames that arrive during
  the reset, and in the first two ``ring_clk`` cycles after it ends, are
  dropped, and ``ring_out_valid`` is low. THRESHOLD writes in the two cycles
  after that are refused with status 3, because the node has not yet seen
  that the ``clk`` domain is out of reset. Registers 3 to 6 read 0 until the
  ``clk`` domain has sent them again, within 10 ``ring_clk`` cycles after the
  reset ends. In the ``clk``
  domain the crossing is cleared and the copy of THRESHOLD is marked stale,
  so ``s_axis_tready`` is low until the reset value of THRESHOLD has
  arrived. Components already accepted go on, and results keep flowing.

Both together
  Both sets of the above. After both end, the copy of THRESHOLD is sent once
  both domains are out of reset.

A word offered on ``s_axis`` in the first cycle after a reset ends is not
taken until ``s_axis_tready`` rises, and it is not lost.

Where requests meet
-------------------

======================================================= ==============================================================================================================================================
Case                                                    Outcome
======================================================= ==============================================================================================================================================
template header while earlier regions are queued        the template waits until they have all produced results
region header with both region buffers in use           ``s_axis_tready`` low until the oldest component's result has been formed
two ring writes to THRESHOLD before the first arrives   the copy takes the second value, the first may be skipped
ring read of RESULTS while a snapshot is in flight      returns the old snapshot or the new one, whole
ring write to THRESHOLD during ``rst_n``                refused with status 3; the register keeps its value
result ready while ``m_axis_tready`` is low             held; matching of the next component continues and waits only for a place in the two-word result buffer
decimator writes and coarse reads, half-resolution RAM  reads go first; writes wait in a four-word queue, and the stream stalls while it is full
integral build and coarse reads, half-resolution RAM    coarse reads go first
template writes and half-resolution and sum words       each half-resolution word is written in the cycle after its template word, and the two sums words once the last word's pixels are summed
======================================================= ==============================================================================================================================================
