# Aubagne-DPD

Aubagne-DPD is a 32-lane neural transmit predistorter for one quarter of a
coherent transmitter's DAC channel. Every cycle of a 1.125 GHz core clock it
takes 32 new 8-bit samples and gives 32 corrected 8-bit DAC codes, 13 cycles
later. Each lane runs a small recurrent network (a three-sample window, two
hidden units with table activations, a ring of hidden state around all 32
lanes). The design is built in the ASAP7 PDK as eight hardened `lane`
partitions under a `dpd` top, with an AHB-Lite register block on a 500 MHz
fabric clock. The specification is in `doc/specification.rst`.

![dpd routed with its eight partitions](runs/dpd_routed.png)

The top after routing and ECO (run T03): two rows of four partitions, the
centre channel between them, T1 at the west edge and T3 at the east edge.

## Status

The partition `lane` is **signed off**: the sign-off command passes every
check on it (`SIGNOFF PASS lane`, run L10). The top `dpd` is **not signed
off**. Its last layout (run T03, commit 1bee637) passes 27 checks of the
sign-off command, timing, LVS, IR, crossings, the bench, gate-level
simulation, coverage and the mutant bars among them, and fails two: DRC (166
markers of the M7 width rule on its power straps) and electrical (one pin at
335.8 ps of slew against 320 ps). The grid and ECO changes that answer both
are committed after T03, but the run that tried them (T04) stopped in global
route, so no layout shows them yet.
The RTL is frozen at commit 585ce60.

The targets are listed against the measured results below. Each figure names
the run in `runs/runs.rst` that made it, and that table gives the commit.
Sign-off figures come from `signoff run` on the final layouts of runs L10 and
T03, the flat figures from `make flat-timing` and `make clock-report` on the
same layouts.

| Target                               | Limit                  | Measured                              | Run      |
|--------------------------------------|------------------------|---------------------------------------|----------|
| Throughput                           | 32 samples per cycle   | 32                                    | bench    |
| Latency, input port to DAC port      | 13 cycles              | 13                                    | bench    |
| Core clock, `lane`, setup at SS      | 889 ps                 | +3.9 ps slack, sign-off               | L10      |
| Hold, `lane`, worst corner (FF)      | 0 ps                   | +5.2 ps slack, sign-off               | L10      |
| Core clock, `dpd`, setup at SS       | 889 ps                 | +5.8 ps slack, sign-off               | T03      |
| Hold, `dpd`, worst corner (FF)       | 0 ps                   | +1.8 ps slack, sign-off               | T03      |
| Flat timing across both levels       | 0 ps                   | +13.7 ps setup SS, +1.8 ps hold FF    | T03, L10 |
| `lane` cells                         | about 26,000           | 31,571 synthesized, 32,411 routed     | L10      |
| Top's own cells                      | about 12,000           | 8,813 routed                          | T03      |
| `lane` utilization                   | 53%                    | 55.8% after routing (sign-off figure) | L10      |
| Channels between partitions          | at most 12 um          | 4.0 and 12.0 um                       | T03      |
| Insertion, both levels (flat, SS)    | at most 595 ps         | 455.8 ps                              | T03, L10 |
| Skew, both levels (flat, SS)         | at most 100 ps         | **102.4 ps**, missed                  | T03, L10 |
| Hold buffers                         | under 10% of area      | 1.95% `lane`, 6.69% top               | L10, T03 |
| SLVT cells                           | at most 25%            | 0% at both levels                     | L10, T03 |
| Static IR drop, `lane`               | 1.0%                   | 0.42% VDD, 0.41% VSS                  | L10      |
| Static IR drop, top                  | 2.0%                   | 0.99% VDD, 1.00% VSS                  | T03      |
| Static IR drop, both levels          | 3% per rail            | 1.42% (own check)                     | L10, T03 |
| DRC                                  | no marker              | `lane` 0, top **166** (M7.W.2)        | L10, T03 |
| Coverage, lines and branches         | 90%                    | `lane` 100%, `dpd` 95.3% and 92.0%    | L10, T03 |

## Closed and open

Closed: the specification, interface description and design review, the
reference model and its self-test, the RTL of both levels at full size, the
testbench (seven runs, all passing with unreset state started at random,
coverage 100% of lines and branches in `lane`, the mutant bars met), the
constraints of both levels in both modes, the partition's flow to GDS with
scan stitching, a balanced tree, per-corner repair, a scripted two-round ECO
stage and its views written one corner a session, and the partition's full
sign-off. The top's flow reaches GDS with its own H-tree, per-bank taps,
shift-mode hold repair, a grid to M9 fed at bump positions and the ECO
stage. The flat timing script passes at SS and FF on both levels' final
netlists and SPEFs.

Open: the top's DRC and electrical checks (see Status); the clock report's
skew of 102.4 ps over every `clk` sink, where the T1 north bank arrives
26 ps ahead of the T1 south bank; the top's run on the committed grid (T04),
which stopped in global-route hold repair; the scan shift simulation of the
top's 18 chains, stopped by a 15-minute time-out before it ended (the
partition's two chains pass). `make signoff` has not yet run
end to end from a clean checkout: the partition's stages and views, the
top's stages and each check were run on their own for L10 and T03. Sign-off counts each SRAM at the
Liberty view's 3.18 mW plus the specified 0.8 mW, so the top is given each
partition at its power with the SRAMs at 0.8 mW alone (23.2 mW). The open
items stand in `signoff/pending`, and every run is recorded in
`runs/runs.rst`.

## Use

The tools are the machine's: OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the sign-off
command `signoff`, which is the project's sign-off (only SIGNOFF PASS is
signed off).

| Command              | Does                                                              |
|----------------------|-------------------------------------------------------------------|
| `make test`          | the CI checks (the test command), `scripts/ci.sh`                 |
| `make sim`           | builds the testbench and runs its seven runs                      |
| `make model-test`    | the reference model's self-test                                   |
| `make lane-check`    | `lane` through global placement, with the placed checks           |
| `make lane-targets`  | floorplan and scan targets of the placed `lane`                   |
| `make lane-final`    | `lane` to GDS, with the ECO stage; `make lane-views` writes views |
| `make dpd-check`     | `dpd` through global placement, with the placed checks            |
| `make dpd-final`     | `dpd` to GDS on the `lane` views, with the ECO stage              |
| `make own-checks`    | flat timing, clock report, cell mix, IR, scan shift, reset X      |
| `make signoff`       | both levels from a clean build to GDS, sign-off and own checks    |
| `make handoff`       | the hand-off views of both levels in `build/handoff`              |

`build/` holds every result and is not committed. It may be a link to a
folder elsewhere.
