# Rotifer-NCC matcher

The normalized cross-correlation matcher of an AOI inspection controller. It
takes 32 x 32 templates at 24 angles and a 64 x 64 region of interest over a
64-bit AXI4-Stream, scores the region at half resolution, refines the four
best candidates at full resolution, and returns presence, offset, angle and
polarity on a second stream. It is built in IHP SG13G2 as a top level
(`ncc_matcher`) with four copies of one hardened partition
(`ncc_correlator`) and 15 SRAM macros. Releases 1.1 (120 MHz) and 1.2
(133 MHz) are its two grades, 1.3 is a metal revision of 1.2, and 1.4 is
1.3's top laid out again in a lower outline. Release 1.5 lays all of them
out again with clock gates and resets that scan test can observe.

<img src="runs/img/r13_ncc_matcher_compact_final.png" width="480" alt="Routed compact top of release 1.5: the four partitions along the south edge, the top's logic and SRAMs in the strip above them">

## Release 1.5 against its targets

Release 1.5 is the compact top (`signoff/ncc_matcher_compact.toml`),
3,590.88 x 1,946.70 um, over the partition that the same build makes for
the 1.2-outline top and its metal change. Every clock gate takes `scan_en`
as its test enable, and in test mode each domain's reset follows its pin.
The figures come from r13, the release run of `7cf4e41`, which rebuilt and
signed off the partition and every top. Timing is in ns in func mode, with
setup, insertion and skew at the slow corner and hold at the fast one
unless named.

| Target | Limit | Partition | Compact top | Run |
|---|---|---|---|---|
| Grade, `clk` period | at most 8.333 ns | 7.5 ns (133 MHz) | 7.5 ns | r13 |
| Cycles a component, sustained and from idle | at most 40,000 | 37,047 and 37,607 | 37,047 and 37,607 | r13 |
| Die area | at most 1,076,300 um2 (partition), 7,000,000 um2 (compact top) | 1,076,278 um2 | 6,990,366 um2 | r13 |
| `clk` setup | 0 or more | +0.385 | +0.133, flat +0.133 | r13 |
| `clk` hold | 0 or more | +0.075 | +0.050, flat +0.233 (slow) and +0.050 (fast) | r13 |
| `clk` insertion and skew through the hierarchy | 5.1 ns and 0.7 ns | -- | 3.228 and 0.322 ns | r13 |
| Static IR drop, VDD and VSS | 1.0% partition, 2.0% top | 0.035%, the worse rail | 0.047% and 0.080% | r13 |
| Power, workload, typical | 87 mW, whole matcher | 14.71 mW | 82.28 mW with four partitions | r13 |
| Mutants, main bench, all and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 26 of 30, 17 of 20 | r13 |
| Cells, synthesized and routed (spares apart) | top 25,000 and 33,000 | 11,424 and 13,856 | 22,794 and 30,398 | r13 |
| Scan capture and reset tests | pass | pass | pass, at every top | r13 |
| DRC (main deck), LVS | clean | clean | clean | r13 |

## Releases

| Release | Commit | What it is | Run | Verdict with `--release` |
|---|---|---|---|---|
| 1.0 | `4dc4c9f` | first release, 120 MHz | [r05](runs/r05_release.rst) | `SIGNOFF PASS` at both levels |
| 1.1 | `40918be` | area and power recovered at the top, 120 MHz (candidates `ef366d5`, `c2e243f` in r06, r07) | [r08](runs/r08_release_1_1.rst) | `SIGNOFF PASS` at both levels |
| 1.2 | `d15b274` | 133 MHz grade, spare cells | [r09](runs/r09_release_1_2.rst) | `SIGNOFF PASS` at both levels |
| 1.3 | `0a4dd9b` | metal revision of 1.2, ERRORS stops at 0xFFFF | [r10](runs/r10_release_1_3.rst) | `SIGNOFF PASS` for the partition, the top and the changed top |
| 1.4 | `69afe57` | compact top, 6.99 mm2 | [r11](runs/r11_release_1_4.rst) | `SIGNOFF PASS` for all four configurations |
| 1.5 | `7cf4e41` | every level laid out again with scan-testable clock gates and resets | [r13](runs/r13_release_1_5.rst) | `SIGNOFF PASS` for all four configurations |

The releases, with their narratives and older tables of figures, are
described in [doc/releases.rst](doc/releases.rst).

## What is closed and what is open

In r13's release run all four configurations (the partition, the
1.2-outline top, its metal change and the compact top) gave `SIGNOFF PASS`
with `--release`, the project's own checks passed on every top, among them
the scan capture and reset tests, and the hand-off passed on the same
build. `signoff/pending` is empty. The changed top's ERRORS patch was made
again on the new 1.2-outline top. The check of release 1.2's base layers
(`make eco-start-digest` with `eco/ncc_matcher_1_2.base.txt`, and its
planted fault `tests/faults/move_cell.py`) no longer applies to that
start, so it stays in the tree outside the sign-off and CI, and runs at
`82fa964`. The weaknesses that stay listed, and what was
not run, are in [doc/verification.rst](doc/verification.rst) under
"Listed weaknesses".

## Building and testing

`make` builds every level from the committed files into `build/`.
`make signoff` rebuilds every level to GDS, runs the sign-off command on the
partition and then on each top, and runs the project's own checks. With
`SIGNOFF_FLAGS=--release` it holds the release bars, and a release is that
run from a clean checkout of its commit. `make handoff` writes and
checks the hand-off views ([doc/integration.rst](doc/integration.rst)).
`make own-faults` plants faults into the project's own checks and must
catch every one (80 of 80 in r13). Every check and its make target is
listed in [doc/verification.rst](doc/verification.rst) under "Project
checks". The test command is:

    scripts/ci.sh

`.ci/run` installs what is missing and calls it. CI's steps and their times
are printed at the end of its log, and the logs land in `build/ci/`.

## Tools

Sign-off is the machine's `signoff` command, and only `SIGNOFF PASS` signs a
configuration off. Synthesis, layout, simulation and the equivalence check
run on the tools named in [tools/README.rst](tools/README.rst), with their
versions and the step each one runs. OpenROAD draws the pictures and
extracts the routed layouts, and KLayout merges the GDS. The IHP SG13G2 kit
is read from `$PDK_ROOT`.

## Layout of the repository

The specification is in [doc/specification.rst](doc/specification.rst) and
the port-level behaviour in [doc/interface.rst](doc/interface.rst).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | testbench (`tests/tb`), committed cases (`tests/cases`), bound watchers (`tests/checks`, `tests/units`), the wait test (`tests/wait`), model unit test, planted faults for the project's checks |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | layout scripts, one a stage, and settings by level and stage |
| `eco/` | patches of release 1.3's change, and the digest of release 1.2's base layers, used up to `82fa964` |
| `tools/` | the tools' command lines, the synthesis script and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interface, units, floorplan, integration, verification, design review, releases |
| `runs/` | run table and records |
