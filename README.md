# Rotifer-NCC matcher

The normalized cross-correlation matcher of an AOI inspection controller. It
takes 32 x 32 templates at 24 angles and a 64 x 64 region of interest over a
64-bit AXI4-Stream, scores the region at half resolution, refines the four
best candidates at full resolution, and returns presence, offset, angle and
polarity on a second stream. It is built in IHP SG13G2 at 120 MHz as a top
level (`ncc_matcher`) and four copies of one hardened partition
(`ncc_correlator`), with 15 SRAM macros. The 1024 x 64 macro of the first plan
is withdrawn, and every memory is built from 512 x 64, 256 x 64 and 256 x 48
macros.

<img src="runs/img/r05_ncc_matcher_final.png" width="480" alt="Routed top level of release 1.0, partitions along the south edge">

**Release 1.0 is commit `4dc4c9f` (tag `v1.0`).** `make signoff
SIGNOFF_FLAGS=--release`, run from a clean checkout of that commit, rebuilt
the partition `ncc_correlator` and the top `ncc_matcher` to GDS, wrote the
hand-off views, and gave `SIGNOFF PASS` with `--release` at both levels,
with nothing open. The project's own checks (scan shift, the four-state run
after reset, SRAM read latency, flat timing at three corners, the withdrawn
macro, the hand-off check and the top's models against its layout) passed
on the same build, and so did every planted fault of those checks (run
[r05](runs/r05_release.rst), 22.6 minutes). Figures below come from r05
unless a row says otherwise.

## Targets

| Target | Limit | Measured (r05) | Where |
|---|---|---|---|
| Cycles per component, sustained | at most 40,000 | 36,983 | bench `+test=workload` |
| Cycles per component, from idle | at most 40,000 | 37,538 | bench `+test=workload`, goal |
| Die area, partition | at most 1,076,300 um2 | 1,076,278 um2 | goal |
| Die area, top | at most 8,619,200 um2 | 8,619,189 um2 (3,590.88 x 2,400.30 um) | goal |
| clk setup, slow corner, func | 0 or more | +1.028 partition, +0.369 top, +0.370 flat | sign-off, flat timing |
| clk hold, slow and fast | 0 or more | +0.062 partition, +0.082 top, +0.009 flat (fast) | sign-off, flat timing |
| Scan shift at 25 MHz, setup | 0 or more | +11.96 partition, +7.60 top | sign-off |
| clk insertion through the hierarchy | at most 5.1 ns | 3.374 ns (slow), 2.091 (typical), 1.361 (fast) | flat timing |
| clk skew through the hierarchy | at most 0.7 ns | 0.429 ns (slow), 0.268 (typical), 0.167 (fast) | flat timing |
| Static IR drop per rail | 1.0% partition, 2.0% top | 0.025% partition, 0.054% top | sign-off |
| Power, workload, typical | none | 92.62 mW (top with four partitions) | sign-off |
| SRAM read latency | 2 cycles | 2 cycles, every wrapper size | `make sram-latency` |
| Starting utilization, partition | 52% | 51.9% | r01 floorplan |
| Channels between partitions | at most 40 um | 40.0 um | floorplan check |
| Withdrawn macro in any netlist | none | none in 91 built files | `make withdrawn` |
| DRC, LVS | clean | clean at both levels | sign-off |
| Cells, partition | 16,500 first plan | 11,792 synthesized (`LANES` = 16) | sign-off |
| Cells, all levels | about 81,000 | 79,169 | sign-off |

## What is closed and what is open

Closed: every sign-off check at both levels, with the release bars, and the
locked goals on outline and cycles. The hand-off (`make handoff`) holds the
GDS, abstract, timing models at three corners, routed netlist with and
without supplies, parasitics at three corners and stand-alone constraints
of both levels, described in [doc/integration.rst](doc/integration.rst).

`signoff/pending` is empty. These weaknesses stay listed:

- Six mutants survive the testbench with the lane checks: at the top the
  integral read condition, `build_start` without reset and the integral's
  `active` stuck at 1; at the partition the template pin register loaded
  after a write, `cmd_start_q` without reset and lane 11's accumulator
  loaded in every lane clock cycle. None changes a port, an unload word or a
  lane clock ([doc/verification.rst](doc/verification.rst)).
- The lane checks are an extra bench, which the sign-off command counts
  only outside a release and never runs on netlists; at a release the main
  bench alone gives the mutant figures above (27 of 30, and 17 and 16 of 20).
- Flat hold at the fast corner is +0.009 ns, at the first flops of top scan
  chains timed from `scan_in`; sign-off reads the same path at +0.082 ns. The
  difference is the port budget's reference, as r04 traces.
- The release run leaves the kit's extra DRC rules out at this size; they
  passed in r04 on the same routed layouts.
- Not run: `ring_clk` insertion through the hierarchy, and gate-level
  simulation with delays.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | testbench (`tests/tb`), committed cases (`tests/cases`), model unit test, planted faults for the project's checks |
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
plants faults into the project's own checks. `make signoff` rebuilds
every level to GDS, runs the sign-off command on the partition and then the
top, and then the project's own checks: scan shift through every chain,
unknown control outputs after reset, the SRAM wrappers' read latency, flat
timing across the hierarchy and the withdrawn macro;
`SIGNOFF_FLAGS=--release` holds the release bars. The test command is:

    scripts/ci.sh

It runs the model's unit test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement with its
checks and equivalence proof, `signoff run --early` at both levels, the
floorplan and scan check (`scripts/check_floorplan.py`) with its planted
faults, and the withdrawn-macro check. `.ci/run` installs what is missing and
calls it. Logs land in `build/ci/`.

## Open items

Open items stand in `signoff/pending`, which is empty at release 1.0. The specification is in
[doc/specification.rst](doc/specification.rst) and the port-level behaviour in
[doc/interface.rst](doc/interface.rst).
