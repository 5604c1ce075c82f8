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

<img src="runs/img/r04_ncc_matcher_final.png" width="480" alt="Routed top level, partitions along the south edge">

**Status: both levels are signed off.** `make signoff`, run from a clean
checkout of commit `2e1d1e9`, rebuilt the partition `ncc_correlator` and the
top `ncc_matcher` to GDS and gave `SIGNOFF PASS` for each, and the project's
own checks (scan shift, the four-state run after reset, flat timing at three
corners, the withdrawn macro) passed on the same layouts (run r04). The RTL
is frozen. No item is open in `signoff/pending`. Figures come from r04
unless a row says otherwise.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per component, sustained | at most 40,000 | 36,983 | bench `+test=workload` |
| Cycles per component, from idle | at most 40,000 | 37,538 | bench `+test=workload` |
| clk setup, slow corner, func | 0 or more | +1.028 partition, +0.369 top, +0.370 flat | r04 sign-off, flat timing |
| clk hold, slow and fast | 0 or more | +0.062 partition, +0.082 top, +0.009 flat (fast) | r04 sign-off, flat timing |
| Scan shift at 25 MHz, setup | 0 or more | +11.96 partition, +7.67 flat | r04 |
| clk insertion through the hierarchy | at most 5.1 ns | 3.374 ns (slow), 2.091 (typical), 1.361 (fast) | flat timing, r04 |
| clk skew through the hierarchy | at most 0.7 ns | 0.429 ns (slow), 0.268 (typical), 0.167 (fast) | flat timing, r04 |
| Static IR drop per rail | 1.0% partition, 2.0% top | 0.025% partition, 0.054% top | r04 sign-off |
| Starting utilization, partition | 52% | 51.9% | r01 floorplan |
| Channels between partitions | at most 40 um | 40.0 um | floorplan check |
| Outline | about 1.5:1 | 3,590.88 x 2,400.30 um (1.496:1) | r02 |
| Withdrawn macro in any netlist | none | none in 89 built files | `make withdrawn`, r04 |
| DRC, LVS | clean | clean at both levels | r04 sign-off |
| Cells, partition | 16,500 first plan | 11,368 synthesized, 14,112 placed (`LANES` = 16) | r04 |
| Cells, top's own | 15,000 first plan | 33,697 synthesized, 43,665 placed | r04 |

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
netlist equal to the RTL. `make handoff` writes the hand-off views
([doc/integration.rst](doc/integration.rst)), and `make signoff` rebuilds
every level to GDS, runs the sign-off command on the partition and then the
top, and then the project's own checks: scan shift through every chain,
unknown control outputs after reset, the SRAM wrappers' read latency, flat
timing across the hierarchy and the withdrawn macro. The test command is:

    scripts/ci.sh

It runs the model's unit test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement with its
checks and equivalence proof, `signoff run --early` at both levels, the
floorplan and scan check (`scripts/check_floorplan.py`) with its planted
faults, and the withdrawn-macro check. `.ci/run` installs what is missing and
calls it. Logs land in `build/ci/`.

## Open items

Open items stand in `signoff/pending`. The specification is in
[doc/specification.rst](doc/specification.rst) and the port-level behaviour in
[doc/interface.rst](doc/interface.rst).
