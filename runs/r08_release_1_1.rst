r08: a case for the divider's lowest bits, and release 1.1 signed off
=====================================================================

The clean release run of ``c2e243f`` (r07) passed every check of the top
but one: the locked main bench caught 25 of 30 drawn mutants, against the
release bar of 26. Four of the five survivors change only power, a test pin
or reads that no output uses. The fifth was a real gap of the main bench:
bit 5 of the third divider unit's divisor stuck at 0 (draw 10). This run
adds one committed case that closes that gap, and makes the clean release
run of the commit that carries it. The design and its layout did not
change.

The gap
-------

The normalizer's divider forms ``q0 >> 1`` in 16 restoring steps against
the divisor ``mq``, over three units: the first two take three steps a
cycle, the third two (``rtl/ncc_normalizer.sv``, ``g_unit``). The third unit
holds its own copy of the divisor for steps 12 to 15, which set the four
lowest quotient bits. With bit 5 of that copy at 0, the divisor in those
steps is ``2^-12`` of its value too small, so a step whose partial
remainder lies just under ``mq`` subtracts where it should not, and the
quotient comes out one count high. The rule shifts the quotient right by
``-d`` before it becomes the score, and saturates it at ``d = 1``, so the
lowest bits reach a score only at ``d = 0`` (scores 0x4000 to 0x7FFE,
all four bits) and ``d = -1`` (0x2000 to 0x3FFF, three of them), and
fewer below that, and only where a partial remainder falls in the narrow
band that the fault opens. The bench sees only the best score of each component, and none of
the best scores of its twelve runs was one of those.

The case
--------

``model/make_cases.py`` now holds a model of the divider as the RTL steps
it, with an optional divisor bit held at 0 in the third unit's steps
(``faulty_quotient``), and the case ``divider_low_bits`` of three
components, each a paste of one template into a board background:

====== ===== ======== =============== ========= ========== ========= ===========
Region Angle Place    Noise amplitude Seed      Score      Faulty    ``d``
====== ===== ======== =============== ========= ========== ========= ===========
0x0801 4     (11, 19) 6               1517      0x7F8D     0x7F8E    0
0x0802 15    (24, 6)  6               2688      0x7F8D     0x7F8E    0
0x0803 21    (5, 28)  150             1051      0x2EED     0x2EEE    -1
====== ===== ======== =============== ========= ========== ========= ===========

For each component the generator takes the first noise seed from 0 for
which the pasted window's score differs under the faulty model, the whole
region's best is still the pasted place and angle, and the faulty model
moves the region's result word. The generator writes all nine cases,
search included, in about 6 s. Before anything is written the case's own check repeats that,
and the seeds, scores and faulty scores go into the comment lines of
``tests/cases/divider_low_bits.stream.hex``. A noisier paste at amplitude
90 first came out at 0x4E88, still ``d = 0``, and the check rejected it
(``score 0x4e88 above 0x3fff``); 150 gave the ``d = -1`` component. A second
component at a negative correlation was not added: the best of a region is
its highest score, so a negative best needs every candidate window of the
region to correlate negatively, which a flipped paste on a board background
does not give.

The top's ``cases`` run appends the case through ``+cases=`` in
``designs/ncc_matcher.json``, with the seven cases of the locked list
before it in their order, and so does the twelve-run watcher bench of
``signoff/ncc_matcher.toml``. No run was dropped, shortened or reseeded, and
no locked file changed (``signoff lock`` passes). The partition's bench is
unchanged. ``tests/model/test_cases.py`` checks that the generator writes
every committed case unchanged, that the faulty model without its fault is
the score rule over 20,000 random sums, and that the case's check rejects a
saturated exact paste; the first of these failed when one expected word of
the new case was changed by one count.

Mutants
-------

The command refuses ``--only mutants`` together with ``--release``
(``SIGNOFF ERROR: a release runs every check: drop --only``), so the figure
of the main bench alone came first from a scratch configuration, the top's
without its extra benches (``signoff run --only mutants``, 5 min 22 s), and
then from the release run below, on the same draws:

========= ========================= ====== ======
Level     Benches                   r07    r08
========= ========================= ====== ======
top       main bench alone          25/30  26/30
top       main bench alone, control 17/20  17/20
partition main bench alone          27/30  27/30
partition main bench alone, control 15/20  16/20
========= ========================= ====== ======

At the partition the release run counts 16 of 20 in control logic, with one
draw (lane 13's gate ``template_valid`` stuck at 1) replaced as proved
equivalent. CI's run of the same commit (``--only
lock,design,bench,coverage,mutants``, with the extra benches) proved none in
control logic and gives 15 of 20 (75%) by the main bench alone, as in r07.
The command's proofs run under fixed CPU limits, so a draw can be decided in
one run and not in another on a busier machine; both counts are over the
bar of 14. With the extra benches CI counts 30 of 30 and 19 of 20 at the
top (29 and 19 in r07) and 28 of 30 and 19 of 20 at the partition. Draw 10 now fails ``cases`` on
the last case. The mutant's own command from the release run's folder::

    cd /work/release && prlimit ... mutants/bench0/test=cases,cases=...,d.sh +verilator+seed+1
        +verilator+rand+reset+1 +test=cases +cases=exact_paste,lanes_low,lanes_high,
        template_errors,extremes,threshold_zero,ordering,divider_low_bits +period_ns=8.333 +signoff_mutant=10

printed::

    case divider_low_bits: 4635 words, 3 results
    mismatch: result 46: seen 002403fb7f8e0801 (tag 0801 score 7f8e ...), expected 002403fb7f8d0801 (tag 0801 score 7f8d ...)
    mismatch: result 47: seen 0033f6087f8e0802 (tag 0802 score 7f8e ...), expected 0033f6087f8d0802 (tag 0802 score 7f8d ...)
    mismatch: result 48: seen 00190cf52eee0803 (tag 0803 score 2eee ...), expected 00190cf52eed0803 (tag 0803 score 2eed ...)
    BENCH FAIL: 6 mismatches in run cases

each one count high, as the model of the fault gives. The survivors of the
main bench at the top are the four of r07 that change no output (the
integral build gate's test enable, lane 1's gate enable in partition 2, the
integral read condition and a decimator line gate's enable) and
``build_start`` without reset in control logic; doc/verification.rst gives
the reason for each from the RTL. The command's proofs replaced none of
them (``0 others proved equivalent``). With the mutant row gone,
``signoff/pending`` is empty.

With no mutant, every run passes on the RTL (``--only design,bench``,
16 of 16) and in gatesim on the synthesized and final netlists from three
random starts and from all ones (release run below, 24 of 24). One after
the other on the same bench build on an idle machine, the ``cases`` run
took 32.3 s with the seven cases and 34.6 s with the new one, 2.3 s more.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``40918be`` on an empty build folder and ran to its end, in 50 minutes 47 seconds on 8 threads a step (r07 took
34 min 25 s; the top's DRC took 1,299 s against 1,023). It rebuilt both
levels to GDS, ran the sign-off command on the partition and then on the
top, and ran the project's checks. ``make handoff`` on the same build then
passed in 31 s (``check-handoff: PASS``, ``model-compare: PASS (within 0.01
ns)``). Both levels sign off::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 923 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults

The layout came out as in r06 and r07: setup +0.543 ns and hold +0.059 ns
at the top, +1.028 and +0.062 ns at the partition, 72.346 mW in the
workload, 22,507 synthesized and 30,093 placed cells at the top, the same
to the last digit. The project's checks of the same run all passed: scan
shift through the 2 and 9 chains, the four-state checks, SRAM latency, the
normalizer bench, the pace checks, flat timing at three corners (setup
+0.543 ns at the slow corner and hold +0.062 ns at the fast one, insertion
3.349 ns and skew 0.361 ns at the slow one) and the withdrawn macro in 92
files. No figure of ``runs/signoff.csv`` moved, and it holds neither the
mutant figures nor the bench time, so it was not recorded again. The sign-off
command noted that the twelve runs took 88 s at the top and 86 s at the
partition, side by side with the layout checks of the same run.

CI (``.ci/run`` in a clean clone of ``40918be`` with an empty home) passed
in 22 min 23 s, with the model's tests, the watchers, the wait test on the
slowed copy and as its listed miss, and the command's function checks at
both levels.

.. image:: img/r08_ncc_matcher_final.png
   :width: 480
   :alt: Routed top level of release 1.1 from the clean release run of 40918be

.. image:: img/r08_ncc_correlator_final.png
   :width: 240
   :alt: Routed partition of release 1.1 from the same run

The ``build_start`` draw, after the release
-------------------------------------------

The one survivor of control logic at the top that the bench cannot catch,
``build_start`` of the sequencer without its reset (control draw 98), now
has a proof of the project's own, ``make unreset-proof``, which runs in CI
and among the project's checks of ``make signoff`` from the commit after the
release. It reads the flattened RTL through Yosys and evaluates cones in
three values with ``test_mode`` at 0 (doc/verification.rst)::

    unreset-proof: data input with core_rst_n asserted: 0 (28 cells evaluated)
    unreset-proof: core_rst_n comes from $driver$u_rst_sync.stage[0] through $driver$u_rst_sync.stage[1], cleared together, on the register's clock
    unreset-proof: fan-out cell u_integral.u_build_gate.u_cell.GATE: 1 whatever u_sequencer.build_start holds, with the reset asserted
    unreset-proof: fan-out: 66 ends, 65 held by the reset, 1 independent of it
    unreset-proof: PASS, u_sequencer.build_start without its reset changes nothing while test_mode = 0

Three planted faults fail it (``make own-faults``). The same script does not
settle the partition's ``cmd_start_q``: in reset that register reaches
``u_ctrl.pass_level`` and other control registers without a reset, which
the next pass start loads again before use, and which a three-valued
evaluation of one cycle cannot follow.

Not run
-------

- A model-checker proof of the ``build_start`` draw, and any proof of the
  partition's ``cmd_start_q`` draw.
- A component at a negative best score that the divider fault moves.
- ``ring_clk`` insertion through the hierarchy, and gate-level simulation
  with delays.
- The watchers on the gate-level netlists, which the sign-off command
  simulates with the main bench alone and with the kit's cells flattened.
