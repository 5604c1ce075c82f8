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

<img src="runs/img/r01_ncc_matcher_place.png" width="480" alt="Top level placed, partitions along the south edge">

**Status: not signed off.** The design is placed at full size at both
levels. Clock tree, routing and a whole sign-off run are the next step. The
figures below come from commit `dc9fcb9` (run r01 and the bench runs of that
commit).

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per component, sustained | at most 40,000 | 36,983 | bench, `+test=workload` |
| Cycles per component, from idle | at most 40,000 | 37,538 | bench, `+test=workload` |
| clk setup at slow, func, placed | 0 or more (this step: -0.42) | +0.795 partition, +0.742 top | r01 |
| clk hold at slow and fast | 0 or more | not yet: repaired in the tree stage | r01 |
| Scan shift at 25 MHz | 0 or more | +10.30 partition, +8.29 top, placed | r01 |
| clk insertion delay through the hierarchy | at most 5.1 ns | no tree yet | |
| clk skew through the hierarchy | at most 0.7 ns | no tree yet | |
| Starting utilization, partition | 52% | 51.9% | r01 |
| Channels between partitions | at most 40 um | 40.0 um | r01 |
| Static IR drop per rail | 1.0% partition, 2.0% top | not measured yet | |
| Withdrawn macro in any netlist | none | none | `scripts/check_withdrawn.sh` |
| Cells, partition | 16,500 planned | 13,302 placed (`LANES` = 16) | r01 |
| Cells, top's own | 15,000 planned | 33,768 synthesized | r01 |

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
step each one runs. OpenROAD draws the pictures and KLayout merges the GDS.
The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Building and testing

`make` builds every level from the committed files into `build/`, and
`make ci` takes the partition through its first placement and proves the
netlist equal to the RTL. The test command is:

    scripts/ci.sh

It runs the model's unit test, `signoff run --only lock,design,bench,mutants`
at both levels, the partition's flow through global placement with its
checks and equivalence proof, `signoff run --early` at both levels, the
floorplan and scan check (`scripts/check_floorplan.py`) with its planted
faults, and the withdrawn-macro check. `.ci/run` installs what is missing and
calls it. Logs land in `build/ci/`.

## Open items

Open items stand in `signoff/pending`. The specification is in
[doc/specification.rst](doc/specification.rst) and the port-level behaviour in
[doc/interface.rst](doc/interface.rst).
