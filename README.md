# Aubagne-DPD

Aubagne-DPD is a 32-lane neural transmit predistorter for one quarter of a
coherent transmitter's DAC channel. Every cycle of a 1.125 GHz core clock it
takes 32 new 8-bit samples and gives 32 corrected 8-bit DAC codes, 13 cycles
later. Each lane runs a small recurrent network (a three-sample window, two
hidden units with table activations, a ring of hidden state around all 32
lanes). The design is built in the ASAP7 PDK as eight hardened `lane`
partitions under a `dpd` top of 449.28 x 224.64 um, with an AHB-Lite register
block on a 500 MHz fabric clock. The specification is in
`doc/specification.rst` and the chip team's notes in `doc/integration.rst`.

![dpd routed with its eight partitions](runs/dpd_routed.png)

The top as rebuilt by run C08: two rows of four partitions, the centre
channel between them, T1 at the west edge and T3 at the east edge.

## Status

The design is **signed off at commit c1d9306** by run C09: one `make
signoff` from a clean clone of that commit rebuilt both levels to GDS and
gave `SIGNOFF PASS lane` and `SIGNOFF PASS dpd` from the locked limits, and
every own check passed: flat timing and the clock report at SS and FF, cell
mix, the IR targets, the scan shift through the top's 18 chains and the
partition's two, and the reset X check (*Aubagne-DPD Runs*, record 2.35).
C09 has the flow of commit ce87840 (run C08, record 2.32) and a testbench
with one more check, of the slave's outputs in a fabric reset (commit
b8b3756), which the sign-off command ran on the RTL and on the synthesized
and final netlists of both levels. C09's sign-off figures equal C08's, so
every figure below holds for both runs, and `runs/signoff.csv` holds them.

C08 reproduced run C07, the rebuild behind release 1.2 that was resumed
from the top's first ECO round, to the last figure: the same balance
stages, the same buffers in both ECO rounds and the same sign-off figures.
`runs/signoff.csv` had been written from C07 (commit 47b6fc0), so the
record check passed without a new `--record`. The commits from ce87840
to c1d9306 change the hand-off script, which `make signoff` does not run,
the documents, comments in three flow scripts, which change no command,
and the testbench. The commit after c1d9306 records C09.

Against C04 the flow balances the top's clock once more on the extracted
layout, repairs the scan shift hops inside T2 without the hold uncertainty
meant for the paths from T1, and puts each ECO slew buffer on its wire's
route. The hold buffers fell from 8.13% to 6.16% of the top's cell area
and the flat clock skew from 74.4 to 59.2 ps at SS.

One item stays open in `signoff/pending`: the locked SRAM power is added to
the kit's Liberty figure, so sign-off counts each SRAM at 3.98 mW where the
requirements give 0.8 mW (see the weaknesses below).

| Target                               | Limit                  | Measured (runs C08, C09)              |
|--------------------------------------|------------------------|---------------------------------------|
| Throughput                           | 32 samples per cycle   | 32 (bench)                            |
| Latency, input port to DAC port      | 13 cycles              | 13 (bench)                            |
| Core clock, `lane`, setup at SS      | 889 ps                 | +3.9 ps slack, sign-off               |
| Hold, `lane`, worst corner (FF)      | 0 ps                   | +5.2 ps slack, sign-off               |
| Core clock, `dpd`, setup at SS       | 889 ps                 | +6.1 ps slack, sign-off               |
| Hold, `dpd`, worst corner (FF)       | 0 ps                   | +7.4 ps slack, sign-off               |
| Flat timing across both levels       | 0 ps                   | +22.5 ps setup SS, +5.3 ps hold FF    |
| `lane` cells                         | about 26,000 planned   | 31,571 synthesized, 32,411 placed     |
| Top's own cells                      | about 12,000 planned   | 4,140 synthesized, 8,066 placed       |
| `lane` outline                       | at most 9,730 um2      | 9,720 um2 (103.194 x 94.194 um)       |
| `dpd` outline                        | at most 101,000 um2    | 100,926 um2 (449.28 x 224.64 um)      |
| `lane` utilization                   | 53%                    | 55.8% after routing (sign-off figure) |
| Channels between partitions          | at most 12 um          | 4.0 and 12.0 um                       |
| Insertion, both levels (flat, SS)    | at most 595 ps         | 443.1 ps                              |
| Skew, both levels (flat, SS / FF)    | at most 100 ps         | 59.2 ps (51.1 ps at FF)               |
| Port skew, top                       | at most 44.45 ps       | 31.1 ps at SS                         |
| Hold buffers                         | under 10% of area      | 1.95% `lane`, 6.16% top               |
| SLVT cells                           | at most 25%            | 0% at both levels                     |
| Static IR drop, `lane`               | 1.0%                   | 0.42% VDD, 0.41% VSS                  |
| Static IR drop, top                  | 2.0%                   | 1.32% VDD, 1.33% VSS                  |
| Static IR drop, both levels          | 3% per rail            | 1.75% (own check)                     |
| DRC                                  | no marker              | 0 in the windows the deck ran on      |
| Coverage, lines and branches         | 90%                    | `lane` 100%, `dpd` 98.8% and 97.3%    |
| Power at TT on the workload          | (reported)             | 197.2 mW                              |

The block places 8 x 32,411 + 8,066 = 267,354 cells besides its 64 SRAM
macros, against the 220,000 of the first estimate. The difference lies in
the partition's carry-save arithmetic and scan flops (section 8.1 of the
specification, from `scripts/cell_breakdown.py`).

## Releases

| Release | Commit  | Run | State      |
|---------|---------|-----|------------|
| 1.3     | d8c9482 | C08 | current    |
| 1.2     | ce87840 | C07 | superseded |
| 1.1     | 073f774 | C04 | superseded |
| 1.0     | 189b1d5 | C03 | superseded |

Release 1.3's flow is that of commit ce87840, and its views are built by
`make handoff`, with the hand-off script of commit a66992e, from the build
of run C08 and listed in section 8 of the integration notes, whose figures
are C08's. The top's Liberty reads back within 2.3 ps of flat timing on
every port group at SS and FF. `signoff run --release` on C08's build, in a
checkout of commit 68d2294 beside the locked files, gave `SIGNOFF PASS
lane` (29 checks) and `SIGNOFF PASS dpd` (30 checks) with the release bars
met (`runs/excerpts/C08_release.txt`). The `sram_power` row of
`signoff/pending` names no sign-off check, so it does not stop the release.
The commits after d8c9482 change documents and comments, and add the
testbench's fabric-reset check of commit b8b3756.

Closed: the specification, interface description and design review; the
reference model and its self-test; the RTL of both levels at full size,
frozen since commit 585ce60; the testbench (nine runs, unreset state started
at random, coverage 100% of lines and branches in `lane` and 98.8% and 97.3%
in `dpd`, the mutant bars met); the constraints of both levels in both modes;
both levels to GDS with scan, a clock tree balanced three times, per-corner
repair and a scripted two-round ECO stage; the partition's views written
one corner a session; full sign-off of both levels and every own check on
C09's layouts; the hand-off views of both levels with a Liberty read-back
against flat timing; and CI with coverage on both levels.

Open and known weaknesses:

- The T1 south bank stands 8.9 ps below its aim after the last balance, so
  the top's port registers spread 31.1 ps at SS (C04 had 23.6 ps), inside
  the 44.45 ps limit.
- Hold buffers are 6.16% of the top's cell area. `scripts/hold_census.tcl`
  puts 809 of the 961 at the sample inputs (5.19 points), which cover the
  5% derate across the reference register, 86 on the paths from T1 to T2
  and 36 on scan shift paths (368 in C04).
- The ECO stage puts a slew buffer on a placement row, so a wire that runs
  only through the 4 um row channels between partitions, which have no rows,
  cannot get one. Such a pin is left with a warning for sign-off to judge;
  none was over the limit in C08. On the flow's extraction some top-level
  ports read over 300 ps and are warned, not repaired; sign-off reads every
  pin at 292.1 ps or less (limit 320 ps).
- The locked SRAM power is added to the kit's Liberty figure, so sign-off
  counts each SRAM at 3.98 mW where the requirements give 0.8 mW. The
  partition's drop passes at that power (48.6 mW), and the top is given each
  partition at 23.2 mW, its power with the SRAMs at 0.8 mW. This stays in
  `signoff/pending` as `sram_power`.
- The sign-off DRC runs the kit's deck on a sample of windows (36 of the
  partition's 110, 207 of the top's 1,035), so a DRC figure of 0 stands for
  those windows only. The SRAMs have no layout in the kit.
- The partition's Liberty view has one value per arc, no OCV in its setup
  and hold values and zero slew at characterization. The flat timing script
  resolves the mean-arrival reference over every register, partitions
  included, so its port paths are not those of sign-off; the hand-off
  read-back uses the sign-off reference.
- `make gatesim-flat` runs every bench run on both final netlists together
  (18 of 18 pass on C09, run G03), but outside `make signoff`, with zero delay and
  two-state cells. Review finding R8 is covered only in part
  (`doc/design_review.rst`), and the held load of R3 is reached only with
  `HCLK` at 0.5 ns, four times its nominal rate.
- In a clean clone the sign-off command finds no locked files beside the
  checkout and marks its lock check not applicable; `signoff lock` and the
  release runs compare them in a checkout beside them and pass.

How to rebuild, from a clean checkout with the machine's tools:

| Command                           | Does                                                       | Time       |
|-----------------------------------|------------------------------------------------------------|------------|
| `make test`                       | CI: lock, design, bench, coverage, mutants, `lane` placed  | 18 to 22 min |
| `make signoff`                    | both levels to GDS, both sign-offs and the own checks      | 4 to 4.5 h (8 threads) |
| `make handoff HANDOFF_RUN=name`   | every hand-off view in `build/handoff`, read back          | about 8 min |

Every run is recorded in `runs/runs.rst`.

## Use

The tools are the machine's: OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the sign-off
command `signoff`, which is the project's sign-off (only SIGNOFF PASS is
signed off).

| Command              | Does                                                              |
|----------------------|-------------------------------------------------------------------|
| `make test`          | the CI checks (the test command), `scripts/ci.sh`                 |
| `make sim`           | builds the testbench and runs its nine runs                       |
| `make model-test`    | the reference model's self-test                                   |
| `make lane-check`    | `lane` through global placement, with the placed checks           |
| `make lane-targets`  | floorplan and scan targets of the placed `lane`                   |
| `make lane-final`    | `lane` to GDS, with the ECO stage; `make lane-views` writes views |
| `make dpd-check`     | `dpd` through global placement, with the placed checks            |
| `make dpd-final`     | `dpd` to GDS on the `lane` views, with the ECO stage              |
| `make own-checks`    | flat timing, clock report, cell mix, IR, scan shift, reset X      |
| `make gatesim-flat`  | the bench on both levels' final netlists together (about 20 min)  |
| `make signoff`       | both levels from a clean build to GDS, sign-off and own checks    |
| `make handoff`       | the hand-off views of both levels in `build/handoff`, read back   |
| `make handoff-check` | the Liberty read-back of an existing hand-off                     |

`build/` holds every result and is not committed. It may be a link to a
folder elsewhere.
