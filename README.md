# Rotifer-NCC matcher

The normalized cross-correlation matcher of an AOI inspection controller. It
takes 32 x 32 templates at 24 angles and a 64 x 64 region of interest over a
64-bit AXI4-Stream, scores the region at half resolution, refines the four
best candidates at full resolution, and returns presence, offset, angle and
polarity on a second stream. It is built in IHP SG13G2 as a top level
(`ncc_matcher`) and four copies of one hardened partition
(`ncc_correlator`), with 15 SRAM macros, in two grades of the same block:
release 1.1 at 120 MHz (`clk` at 8.333 ns) and release 1.2 at 133 MHz
(`clk` at 7.5 ns, set in `constraints/grade.sdc`), which also carries spare
cells for metal-only changes. Release 1.3 is a metal revision of 1.2, on
1.2's base layers: ERRORS stops at 0xFFFF instead of wrapping, made in spare
cells with new wiring on Metal1 to Metal4. Release 1.4 is a compact
derivative of 1.3: the same partition, function and pins, with the top laid
out again in 3,590.88 x 1,946.70 um (6.99 mm2, 1.84:1) in place of
3,590.88 x 2,400.30 um. The 1024 x 64 macro of the first plan
is withdrawn, and every memory is built from 512 x 64, 256 x 64 and 256 x 48
macros.

<img src="runs/img/r09_ncc_matcher_final.png" width="480" alt="Routed top level of release 1.2, partitions along the south edge">
<img src="runs/img/r11_ncc_matcher_compact_final.png" width="480" alt="Routed compact top of release 1.4, in the lower outline">

## Releases

| Release | Commit | Release run | Verdict with `--release` |
|---|---|---|---|
| 1.0 | `4dc4c9f` | [r05](runs/r05_release.rst) | `SIGNOFF PASS` at both levels |
| 1.1, first candidate | `ef366d5` | [r06](runs/r06_release_1_1.rst) | partition `SIGNOFF PASS`; the top run did not finish |
| 1.1, second candidate | `c2e243f` | [r07](runs/r07_release_1_1_top.rst) | partition `SIGNOFF PASS`; top `SIGNOFF FAIL` on the mutant bar alone (25 of 30 against 26) |
| 1.1, 120 MHz | `40918be` | [r08](runs/r08_release_1_1.rst) | `SIGNOFF PASS` at both levels |
| 1.2, 133 MHz | `d15b274` | [r09](runs/r09_release_1_2.rst) | `SIGNOFF PASS` at both levels |
| 1.3, metal revision of 1.2: base layers of 1.2; new Metal1 to Metal4 and Via1 to Via3 | `0a4dd9b` | [r10](runs/r10_release_1_3.rst) | `SIGNOFF PASS` for the partition, the top and the changed top |
| 1.4, compact derivative of 1.3: 3,590.88 x 1,946.70 um | `69afe57` | [r11](runs/r11_release_1_4.rst) | `SIGNOFF PASS` for the partition, the top, the changed top and the compact top |

Each release is `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of its commit, which rebuilds both levels to GDS, writes the
hand-off, runs the sign-off command on the partition and then the top, and
runs the project's own checks. Release 1.1 keeps what the matcher computes
and brings the top toward its planned size: the normalizer takes a score
every second cycle, template words are taken one every four cycles, and the
top's idle registers sit behind clock gates. Release 1.1 is `40918be`: its
clean release run (r08) gave `SIGNOFF PASS` with `--release` at both levels
with nothing open, the project's own checks passed, and `make handoff`
passed on the same build. It differs from the second candidate by one
committed case, `divider_low_bits`, which the top's `cases` run appends, and
by which its locked main bench catches 26 of 30 mutants. `40918be`,
`c2e243f` and `ef366d5` have the same RTL and layout.

Release 1.2 is the 133 MHz grade of the same block: `clk` at 7.5 ns, with
the same pins, outline, partitions, memories, RTL, testbench and cycle
figures, and with spare cells in both layouts. Release 1.2 is `d15b274`:
its clean release run (r09) gave `SIGNOFF PASS` with `--release` at both
levels with nothing open, the project's own checks passed, and `make
handoff` passed on the same build. Release 1.1 (`40918be`) stays the 120 MHz
release. The figures below are release 1.2's, from r09, with release 1.1's
(r06, r08) beside them; the release run gave the same figures as the
recorded sign-off that went into `runs/signoff.csv`.

Release 1.3 is `0a4dd9b`, a metal revision of release 1.2: ERRORS stops at
0xFFFF until `rst_n` instead of wrapping. The RTL, bench and document
changes are patches in `eco/`, and the layout change is a scripted stage on
1.2's routed top (`flow/scripts/eco_*.tcl`) that connects 28 spare cells
of five groups at the error counter's D pins and routes the 56 changed nets
on Metal2 to Metal4, with every other wire held. Its clean release run
(r10) rebuilt release 1.2 exactly, base layers checked against a digest of
1.2's release GDS, and gave `SIGNOFF PASS` with `--release` for the
partition, the top and the changed top (`signoff/ncc_matcher_eco.toml`,
with a `[frozen]` table: no cell added, removed, moved or resized, 56 nets
rerouted, Metal5 and up and every base layer unchanged). The project's own
checks passed, and `make handoff` passed on the same build. New masks:
Metal1 to Metal4 and Via1 to Via3.

Release 1.4 is a compact derivative of release 1.3, for a slot as wide as
the partition row but shorter. The partition is the one that the same
build makes for 1.2 and 1.3. The top (`signoff/ncc_matcher_compact.toml`,
built in `build/ncc_matcher_compact` with `flow/ncc_matcher_compact.tcl`)
starts from the synthesis of the patched sources, so ERRORS stops at 0xFFFF
in its own gates, and keeps every port, clock, mode, chain and memory of
1.2 with the same pin sides and order, at 7.5 ns. Its outline is 511 rows,
3,590.88 x 1,946.70 um: 6,990,366 um2 against its goal of at most
7,000,000 um2. That is about 1.84:1, where the specification's outline is
1.5:1, on purpose ([doc/floorplan.rst](doc/floorplan.rst) derives it). Release 1.4 is `69afe57`: its clean release run
(r11) rebuilt the partition once, 1.2's top, 1.3's change and the compact
top, and gave `SIGNOFF PASS` with `--release` for all four configurations
with nothing open, in 80 min 14 s. The project's own checks passed on every
top, and `make handoff` passed on the same build with the compact top's
views in `build/handoff_compact/`.

| Target | Limit | Release 1.4, compact top (r11) | Release 1.3, changed top (r10) |
|---|---|---|---|
| Die area | at most 7,000,000 um2 (1.4's goal) | 6,990,366 um2 | 8,619,189 um2 |
| clk setup, slow corner, func | 0 or more | +0.177 top, +0.177 flat | +0.314, +0.314 flat |
| clk hold | 0 or more | +0.055 top, +0.234 and +0.052 flat (slow, fast) | +0.042, +0.188 and +0.047 flat |
| clk insertion, skew through the hierarchy, slow | 5.1 ns, 0.7 ns | 3.372 ns, 0.423 ns | 3.576 ns, 0.275 ns |
| Power, workload, typical | at most 87 mW | 82.71 mW | 82.67 mW |
| Static IR drop, VDD and VSS | 2.0% | 0.052%, 0.040% | 0.043%, 0.038% |
| Mutants, top, main bench | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |
| Cycles, sustained and from idle | at most 40,000 | 37,047 and 37,607 | the same |

| Target | Limit | Release 1.3, changed top (r10) | Release 1.2 top (r09) |
|---|---|---|---|
| clk setup, slow corner, func | 0 or more | +0.314 top (the new logic's worst), +0.314 flat | +0.373, +0.371 flat |
| clk hold, slow and fast | 0 or more | +0.042 top, +0.188 and +0.047 flat; +0.99 and +0.35 at the counter | +0.042, +0.188 and +0.047 flat |
| clk insertion, skew through the hierarchy, slow | 5.1 ns, 0.7 ns | 3.576 ns, 0.275 ns | 3.575 ns, 0.283 ns |
| Power, workload, typical | at most 87 mW | 82.67 mW | 82.67 mW |
| Static IR drop, VDD and VSS | 2.0% | 0.043%, 0.038% | the same |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | -- |
| Nets rerouted | at most the patch's 56 | 56 | -- |
| Mutants, top, main bench | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |
| Cycles, sustained and from idle | at most 40,000 | 37,047 and 37,607 | the same |

## Targets

| Target | Limit | Release 1.2 (r09) | Release 1.1 (r06, r08) | Where |
|---|---|---|---|---|
| Grade, `clk` in func | at most 8.333 ns | 7.5 ns, 133.3 MHz | 8.333 ns, 120 MHz | `constraints/grade.sdc`, sign-off `period_ns` |
| Cycles per component, sustained | at most 40,000 | 37,047 | 37,047 | bench `+test=workload` |
| Cycles per component, from idle | at most 40,000 | 37,607 | 37,607 | bench `+test=workload`, goal |
| Throughput, sustained | -- | 277.9 us a component, 3,599 components/s | 308.7 us, 3,239 components/s | cycles times the period |
| Die area, partition | at most 1,076,300 um2 | 1,076,278 um2 | 1,076,278 um2 | goal |
| Die area, top | at most 8,619,200 um2 | 8,619,189 um2 (3,590.88 x 2,400.30 um) | the same | goal |
| clk setup, slow corner, func | 0 or more | +0.470 partition, +0.373 top, +0.371 flat | +1.028, +0.543, +0.543 | sign-off, flat timing |
| clk hold, slow and fast | 0 or more | +0.052 partition, +0.042 top, +0.047 flat (fast) | +0.062, +0.059, +0.062 | sign-off, flat timing |
| Scan shift at 25 MHz, setup | 0 or more | +11.11 partition, +7.01 top | +11.96, +7.90 | sign-off |
| clk insertion through the hierarchy | at most 5.1 ns | 3.575 ns (slow), 2.228 (typical), 1.481 (fast) | 3.349, 2.144, 1.456 | flat timing |
| clk skew through the hierarchy | at most 0.7 ns | 0.283 ns (slow), 0.179 (typical), 0.137 (fast) | 0.361, 0.270, 0.208 | flat timing |
| Static IR drop per rail | 1.0% partition, 2.0% top | 0.036% partition, 0.043% top | 0.025%, 0.037% | sign-off |
| Power, workload, typical | at most 87 mW | 82.67 mW (top with four partitions) | 72.35 mW (92.62 in 1.0) | sign-off |
| SRAM read latency | 2 cycles | 2 cycles, every wrapper size | the same | `make sram-latency` |
| Mutants, top, main bench | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 (r08) | sign-off |
| Starting utilization, partition | 52% | 51.7% in the held outline | 51.9% (r01) | floorplan check |
| Channels between partitions | at most 40 um | 40.0 um | 40.0 um | floorplan check |
| Withdrawn macro in any netlist | none | none | none in 92 built files | `make withdrawn` |
| DRC, LVS | clean | clean at both levels | clean at both levels | sign-off |

| Cells | First plan | Target | Release 1.2: synthesized | Routed (placed), spares apart | Spares | Release 1.1: routed |
|---|---|---|---|---|---|---|
| Partition (`LANES` = 16) | 16,500 | -- | 11,399 | 13,830 | 377 | 14,112 |
| Top, own | 15,000 | 33,000 routed | 22,801 | 30,307 | 832 | 30,093 |
| Top, own, compact top of 1.4 (patched RTL) | 15,000 | 33,000 routed | 22,699 | 30,495 | 819 | -- |
| Whole matcher | about 81,000 | 90,000 routed | 68,397 | 85,627 | 2,340 | 86,541 |

## What is closed and what is open

Closed: every sign-off check of both levels at release 1.1 (r08) and at
release 1.2 (r09), and of the partition, the top and the changed top at
release 1.3 (r10); the locked goals on outline and cycles; the size and
power targets of every release; every sign-off check of the partition,
the top, the changed top and the compact top at release 1.4 (r11), with
the compact top's die area goal. The
hand-off (`make handoff`) holds the GDS, abstract, timing models at three
corners, routed netlist with and without supplies, parasitics at three
corners and stand-alone constraints of both levels, described in
[doc/integration.rst](doc/integration.rst), and those of the changed and
the compact top beside the partition's. `signoff/pending` is empty: the
one row that it held after release 1.3 was removed in r11 (below).

These weaknesses stay listed ([doc/verification.rst](doc/verification.rst)):

- Mutant survivors at the top: `build_start` without reset, which no
  functional input shows; `make unreset-proof` shows from the flattened RTL
  that the copy without the reset changes nothing with `test_mode` at 0, by
  the project's own script rather than a model checker. At a release also the integral build gate's test
  enable, lane 1's gate enable in partition 2, the integral read condition
  and a decimator line gate's enable, which the watchers of the extra bench
  catch; the sign-off command's proofs did not decide any of them. At the
  partition: the template pin register loaded after a write, `cmd_start_q`
  without reset and lane 11's accumulator loaded in every lane clock cycle.
- The extra benches count only outside a release and never on netlists.
- Listed miss: the wait test (`make wait-test`) fails, because no input
  makes a coarse unload wait for the integral build. The first coarse unload
  of a component is ready 213 cycles after its rows. On a copy with a build
  four times slower the wait happens, and every score and result matches
  (`make wait-test-slowed`). CI holds both.
- The stream's skid registers take their gate enable from `s_axis_tvalid`
  through one gate, so that input also feeds a clock gate's enable; it is
  timed, and hold at those registers is the top's worst (+0.042 ns in r09,
  +0.059 ns in 1.1), set by the input budget's reference (r07). In flat
  timing the reference takes in the partitions' registers; release 1.2
  delays each partition clock pin by two buffers so that these arrive with
  the top's, and flat hold is then +0.188 ns slow and +0.047 ns fast (r09).
- Release 1.2's spare flops are clocked and draw power: 0.37 mW at the top
  and 0.17 mW a partition during the workload (r09).
- The release run leaves the kit's extra DRC rules out at this size. In
  r09 they ran on release 1.2's partition (clean) and not on its top. In
  r10 a DRC of release 1.3's changed top outside a release failed on one
  rule, Metal1 pin shapes off the 5 nm grid, which then stood in
  `signoff/pending` as a fault of the sign-off command. That was wrong. The
  rule is in the kit's main deck, not among the extra rules, and all 8,192
  markers lie in the partitions' 512 x 64 SRAMs (1,024 in each), none in
  the top's own. The sign-off command takes a hardened block as a black box
  only when it finds a passing whole run of that block on the same GDS, and
  that DRC ran before the partition's whole run on its GDS, so the
  partitions were checked flat with the kit's SRAMs inside. In the release
  run the partition's run comes first, and the same rule passed on the
  changed top there (r10). The row was removed (r11). After the partition's
  whole run, the changed top and the compact top both passed all 862 rules
  of the kit's deck with the extra rules, outside a release (r11). The pin
  grid checks that stood in for the row (`make eco-pin-grid`, `make
  compact-pin-grid`) still run in the release run, on shapes that DRC now
  also covers.
- The twelve bench runs take 58.7 s on the RTL, against the 40 s that the
  sign-off command asks for, and 95.9 s with every watcher (r07); the new
  case adds 2.3 s to the `cases` run (32.3 s to 34.6 s, r08). In the
  release run of r08, beside the layout checks, they took 88 s; in the
  release run of r09, 69 s at the top and 70 s at the partition.
- Release 1.3: two errors counted in one cycle at 0xFFFE are shown at the
  ports only through the error result's latency in the present RTL, and
  not at 0xFFFD; `make errors-proof` covers every count and pair of
  events. No drawn mutant lies in the new logic. From r11 the patched
  model's count stops at 0xFFFF too (`eco/model.patch`, `make
  eco-model-test`); 1.2's model keeps the unlimited count. The GDS checks
  compare the top's own wiring and the base layers of the whole tree, not
  the partition's metal, which is the same build's signed-off partition
  (r10).
- Release 1.4: the floorplan check does not tell the compact outline from
  1.2's, which the die area goal of the compact top's sign-off holds. The
  compact top's clock skew through the hierarchy is 0.423 ns at the slow
  corner, against 0.283 ns in 1.2, within the 0.7 ns limit. Its
  detailed route opened a ring of wire on one spare tie net in an order
  that extraction could not follow; the mend stage writes such nets again,
  and runs in the compact top's flow only (r11).
- Not run: `ring_clk` insertion through the hierarchy (only the top has
  `ring_clk` registers), gate-level simulation with delays, and a proof of
  the partition's `cmd_start_q` survivor, which in reset reaches control
  registers without a reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | testbench (`tests/tb`), committed cases (`tests/cases`), bound watchers (`tests/checks`, `tests/units`), the wait test (`tests/wait`), model unit test, planted faults for the project's checks |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | layout scripts, one a stage, and settings by level and stage |
| `tools/` | the tools' command lines, the synthesis script and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interface, units, floorplan, design review |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels signs the design off. Synthesis, layout,
simulation and the equivalence check run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step each one runs. OpenROAD draws the pictures and extracts the routed layouts, and KLayout
merges the GDS.
The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Building and testing

`make` builds every level from the committed files into `build/`, and
`make ci` takes the partition through its first placement and proves the
netlist equal to the RTL. `make handoff` writes and checks the hand-off
views in `build/handoff/` and compares the top's timing models with its
layout ([doc/integration.rst](doc/integration.rst)). `make own-faults`
plants faults into the project's own checks (45 in the release build of
r10, all caught: 16 for release 1.3's checks and hand-off, 29 for the
others; 81 in the release build of r11, all caught, with the compact
top's checks, its floorplan check's faults and hand-off, and the patched
model's test). `make signoff` rebuilds
every level to GDS, runs the sign-off command on the partition and then the
top, and then the project's own checks: the designs' clk entries against
the grade (`make grade-check`), scan shift through every chain,
unknown control outputs after reset, the SRAM wrappers' read latency, the
normalizer against the model's vectors (`make normalizer-test`), the paced
unload's rules in the workload (`make pace-checks`), flat timing across the
hierarchy, the withdrawn macro and the proof that the sequencer's
`build_start` needs no reset (`make unreset-proof`). For release 1.3 it
also applies the patches in `eco/` to a copy of the sources, makes the
metal revision on 1.2's routed top (`make eco`, in `build/ncc_matcher_eco`),
signs off the changed top with `signoff/ncc_matcher_eco.toml`, and runs
the change's own checks: the start's base layers against 1.2's digest
(`make eco-start-digest`), the changed wiring layers (`make eco-layers`),
the error counter's next state (`make errors-proof`), and flat timing, scan
shift, the four-state check and the withdrawn macro on the changed top.
`make handoff` writes release 1.3's hand-off in `build/handoff_eco/` as
well. For release 1.4 it lays out the compact top (`make compact`, in
`build/ncc_matcher_compact`), signs it off with
`signoff/ncc_matcher_compact.toml`, and runs on it flat timing, scan shift,
the four-state check, the withdrawn macro, the flow's static drop, the
floorplan check of its level and the pin grid check (`make compact-*`), and
`make eco-model-test` runs the patched model's tests; `make handoff` writes
its hand-off, with the SRAMs' read latencies, in `build/handoff_compact/`. `make pictures` draws
each level's routed layout and its spare cells. `make watch-checks` runs the workload
with every bound watcher, and `make wait-test` the waiting-unload test;
`SIGNOFF_FLAGS=--release` holds the release bars. The test command is:

    scripts/ci.sh

It runs the grade check, the model's unit test, the normalizer bench, the pace checks, the
watchers on the workload, the wait test on the slowed copy and as its listed
miss, the `build_start` proof, `signoff run --only
lock,design,bench,coverage,mutants` at both levels and on the changed top
with the patched copy, the error counter's proof and the patched model's
tests, the partition's flow through global placement with its
checks and equivalence proof, `signoff run --early` at both levels and on
the compact top's synthesized netlist, which it shares with the changed top, the
floorplan and scan check (`scripts/check_floorplan.py`) with its planted
faults, and the withdrawn-macro check. `.ci/run` installs what is missing and
calls it. Logs land in `build/ci/`.

## Open items

Open items stand in `signoff/pending`, which is empty at releases 1.1, 1.2
and 1.3, and again from r11 on. Between r10 and r11 it held one row on the
DRC of the changed top, which r11 found to come from the order of the runs
rather than from the sign-off command (above). The specification is in
[doc/specification.rst](doc/specification.rst) and the port-level behaviour in
[doc/interface.rst](doc/interface.rst).
