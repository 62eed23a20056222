# Raindrop-IRX inner receiver

Raindrop-IRX is the four-port wavelet-OFDM inner receiver of a power-line
modem, on IHP SG13G2 at 120 MHz. It takes 12-bit samples at 62.5 MS/s from
four coupler ports (L-N, L-PE, N-PE, common mode), runs each port through a
512-subband cosine-modulated filter bank, combines the four ports subband by
subband to cancel intercarrier interference, tracks symbol timing, and
streams equalized soft values to the FEC decoder. Firmware loads the
prototype and the equalizer weights over AHB-Lite. The filter bank is a
hardened partition (`irx_fbank`) placed four times under the top
(`irx_top`), with 19 SRAM macros in all.

![irx_top layout](doc/irx_top.png)

The picture is release 2.2's routed top with the four partitions merged,
from its release run (`r26`, commit 2eb9430), drawn by
`scripts/picture/layout_png.py` (`make picture`): the four partitions in a
row along the south edge, each with its four memories, and the top's band
with its three weight memories and its own logic along the north edge.
`doc/irx_fbank.png` is the partition, whose layout is release 2.0's (first
drawn from run `r20`); `make picture` on r26's build drew it byte for byte
again.

## Status

Release 2.2 is released at commit 2eb9430: release 2.1 with two faults of
the top's register bridge mended (below). In its release run (`r26`, a
clean clone of 2eb9430 with an empty build folder, `make signoff
SIGNOFF_ARGS=--release`, then `make handoff`) both levels passed every
check of the sign-off command at the release bars, every own check of the
routed layouts passed, and every hand-off view was written and read back:

```
SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS irx_top: 31 passed; not applicable: frozen, rebuilt, faults
```

The figures below are r26's unless a row names another run
(`runs/r24-release-2.2.rst`). The partition's layout is release 2.0's,
with the same routed DEF, and the top keeps release 2.0's outline and pins.
The first release run of the mended layouts (`r25`, commit f1ab5b7) passed
every own check and failed only the record at both levels (the bench's
power window at the partition, the top's excepted endpoints) and,
following the partition's run, the top's `levels`; runs with `--record
--only` on the same layouts renewed `runs/signoff.csv`, and r26 judged
the committed file.

| Release | Commit | Sign-off run | What it is | How to rebuild |
|---|---|---|---|---|
| 1.0 | 8b916d4 | `r11` | both levels from the RTL | a checkout of 8b916d4, `make signoff SIGNOFF_ARGS=--release` |
| 1.1 | 178bc70 | `r13`, SIGNOFF PASS at both levels | release 1.0 with ECO 1 (`LOOP` resets to 0x0000_0602) as a scripted stage on its routed top | a checkout of 178bc70, `make signoff SIGNOFF_ARGS=--release`; it was signed off against the testbench lock of its time |
| 2.0 | 3b97ef8 | `r21`, SIGNOFF PASS at both levels at the release bars | area recovery (-9.9% of the block's standard-cell area), ECO 1 in the sources, a new outline | a checkout of 3b97ef8 with an empty build folder, `make signoff SIGNOFF_ARGS=--release`, then `make handoff` |
| 2.1 | 1456ccc | `r23`, SIGNOFF PASS at both levels at the release bars | release 2.0 with six faults of the top's logic mended, by a new layout of the top on release 2.0's partition layout, outline and pins | a checkout of 1456ccc with an empty build folder, `make signoff SIGNOFF_ARGS=--release`, then `make handoff` |
| 2.2 | 2eb9430 | `r26`, SIGNOFF PASS at both levels at the release bars | release 2.1 with two faults of the register bridge mended, by a new layout of the top on release 2.0's partition layout, outline and pins | a checkout of 2eb9430 with an empty build folder, `make signoff SIGNOFF_ARGS=--release`, then `make handoff` |

Commits after 2eb9430 add the records and documents of release 2.2; none
changes what the layouts are built from. The tags `release-1.1`,
`release-2.0`, `release-2.1` and `release-2.2` mark the four releases'
commits.

## Release 2.2

Release 2.2 mends two faults of the top's register bridge that came in with
release 2.1's mends, found by simulation of `irx_top` at its ports. Each
mend has a unit test in `tests/unit/` that failed on the RTL before it and
passes after it, and CI runs both (`doc/verification.rst`, section Unit
simulations).

| Fault in release 2.1 | Mend | Unit test |
|---|---|---|
| After `hresetn` met a memory transfer that the core domain had taken, the root gate could close with the bridge's core side between the write and the acknowledge, and the next `PROTO_HI` then ended with OKAY with its word not written | the gate stays open until the core side has finished or abandoned the transfer, and the `hclk` side loads its holding registers and raises a request only while the core side's busy flag, synchronized into `hclk`, reads idle (84d77fd) | `make unit-bridge-hreset` |
| `hresetn` during a stall of `sv_ready` that held a weight commit written in the read of its own subband let the next commit's word reach that subband of one symbol, and that commit end with OKAY unwritten | the busy flag also covers the combiner's pending bypass, so the held word stays until the subband has taken its weights and no other commit starts meanwhile (2136f35) | `make unit-commit-hreset` |

A memory transfer that firmware starts after `hresetn` now holds the bus
until the core domain has finished the one that the reset met
(`doc/interface.rst`, Resets of one domain). Back-to-back transfers start
a few ns later than in release 2.1, since each waits for the busy flag to
clear; the workload's 688 transfers take about 2.1 us more.

The mends went in by a new layout of the top, not an ECO, with release
2.0's partition layout (the same routed DEF), outline, grid, reserved
tracks and every signal pin (`make pins-routed-top`). ECO 1's patches and
scripts stay in `eco/eco1/` outside the build and CI, and run at commit
178bc70. The top has 30,749 placed cells and 449,178 um2 (+1,531 um2,
+0.3%), and the block's placed standard-cell area is 2,629,819 um2, within
the release's goal of 2,635,000 um2. The top's worst setup path is still
the bridge's held commit word into the combiner's products (+0.291 ns,
release 2.1 +0.344 ns), and its worst hold path a scan input of the timing
loop (+0.037 ns, release 2.1 +0.071 ns).

## Release 2.1

Release 2.1 mends six faults of the top's own logic that simulation of
`irx_top` against the specification found. Each mend has a unit test in
`tests/unit/` that failed on the RTL before it and passes after it, and CI
runs them all (`doc/verification.rst`, section Unit simulations).

| Fault in release 2.0 | Mend | Unit test |
|---|---|---|
| A weight commit stopped the combiner's intake for two cycles, so commits during readouts dropped symbols with `sv_ready` high | a commit takes a cycle with no subband taken, or the read of its own subband, whose values then take the new weights; a commit to a subband that the readout has passed waits up to 435 cycles | `make unit-commit`, `make unit-combiner` |
| A `PROTO_HI` write met by `rst_core_n` could end with OKAY with the word not written | the bridge acknowledges one `clk_core` edge after the memory write, for prototype words and weight commits | `make unit-bridge-reset` |
| A restart during a timing update left the integrator stepped without the step and the pulse | the integrator is written with the phase in the update's last stage | `make unit-timing-loop` |
| `FE_CORR[31:16]` kept the slip count of before an enable | an enable clears the slip count and reports it to `FE_CORR` | `make unit-fe-corr` |
| `FE_CORR` kept its values after a core reset | the register file clears its copy while the core is not ready | `make unit-fe-corr` |
| A mark written just before a disable could stay behind the closed root gate and start the next enable | the FIFOs' write-pointer synchronizers run on the free-running `clk_core`, so a written word opens the gate and is discarded | `make unit-enable-mark` |

The mends went in by a new layout of the top, not an ECO. The partition's
layout is release 2.0's, with the same routed DEF, and the top keeps
release 2.0's outline, grid, reserved tracks and every signal pin
(`flow/top/pin_positions.tcl`, checked by `make pins-routed-top`), so the
abstract that chip integration holds stays valid. The layout constraints
now also carry the shift mode's removal check of the reset pins, which took
the removal of `rst_core_n` in shift from +9 ps (release 2.0) to +0.102 ns.
ECO 1's patches and scripts, which release 2.0 took into its sources, stay
in `eco/eco1/` outside the build and CI, and run at commit 178bc70.

The mends add 526 placed cells and 5,989 um2 (+1.4%) to the top, most in
the combiner with its commit bypass (+2,574 um2) and the timing loop with
its held integrator (+1,209 um2). The
block's placed standard-cell area is 2,628,287 um2, still within the
release's goal of 2,635,000 um2 (`runs/r22-release-2.1.rst`, by unit). The
idle power rose from 2.98% to 3.32% of full load, mostly because the FIFOs'
write-pointer synchronizers (48 flops) now run on the free-running clock.

## Release 2.0

The job is to take a fifth off the block's placed standard-cell area with
the same function, memories, cycle counts and targets. A breakdown of
release 1.1 by one script (run `r14`) showed that half a partition's area
is registers, most of which hold data that the schedule needs. The area
plan (`doc/plan.rst`, section Area plan) costs each change by unit and
reaches about 10%: the 16-point engine rounds its twiddled values two bits
below its output (signed-digit terms truncated one bit lower), the window
lanes round their products by 8 bits, the shared multiplier forms three
real products, registers that only carried a value the function already
has are gone, the sample FIFOs hold 8 words, and tie cells are shared by
location.

| Level | Cells at synthesis | Placed cells, routed | Standard-cell area, routed (um2) | Release 1.1 (um2) | Change |
|---|---|---|---|---|---|
| `irx_fbank`, each of four | 25,540 | 30,500 | 545,160 | 606,398 | -10.1% |
| `irx_top`, own cells | 25,524 | 30,269 | 441,658 | 485,526 | -9.0% |
| block | 127,684 | 152,269 | 2,622,298 | 2,911,118 | -9.9% |

The figures are those of the release run `r21` (the layouts of commit
3b97ef8, with the DEF hashes of runs `r17` and `r20`), with the block's
sum from `make block-area`; release 1.1's are run `r14`'s, which count the
top before ECO 1's 24 inverters (160 um2). `make area-compare` sets both
releases side by side by unit and by what the flow added
(`runs/r21-release-2.0.rst`, section By unit, routed): the engine, pass and
buffer control lost 21.0% of their area, the shared multiplier 14.0%, the
window lanes, accumulators and fetch 11.4%, the tie cells half, and the
top's sample FIFOs 42.8%, while the spare cells added 1.0% of a partition
and 1.2% of the top. The new outline is a die of
4,322.88 x 2,162.16 um with partitions of 1,053.60 x 1,693.44 um and 29.76
um channels, and the block fills 51.0% of its core (`doc/floorplan.rst`).

The job's bound of 2,329,000 um2 (20% less) is not met and stays open:
the plan shows no further 10% without cutting function, margin or the loss
budget, and its figure of 2,635,000 um2 is the release's own goal. Three
different changes went in, each measured by unit on the routed layouts
above: the filter bank's arithmetic from the model, with the registers
that only carried a value the function already has (the engine, pass,
buffer control, multiplier and window lanes lost 56,641 um2 a partition),
the sample FIFOs at 8 words (-42,049 um2 at the top), and tie cells shared
by location (-5,052 um2 a partition, -4,565 um2 at the top). The best
figure is 2,622,298 um2.

The implementation loss of the soft values (`make model-loss`, 4,000
symbols, seed 77, run `r15`):

| Figure | Bound | Release 1.1 | Release 2.0 |
|---|---|---|---|
| loss against the ideal chain, 12 / 9 dB backoff | 0.25 dB | 0.066 / 0.001 dB | 0.068 / 0.001 dB |
| noise added to release 1.1's arithmetic, 12 / 9 dB | 1.5% of the quantization noise | | 0.78 / 0.81% |
| values saturated at 6 dB backoff that release 1.1 does not saturate | none | | none |
| loss against the converter's quantization alone, 12 / 9 dB (reported) | | 1.183 / 1.205 dB | 1.212 / 1.229 dB |

The design review of the release plan and of the changed plan found ten
faults (`doc/design_review.rst`, DR-28 to DR-37). Among them, the release
1.1 loss of about 0.19 dB that the job started from rested on a word-length
study whose converter column truncated instead of rounding; the check now
prints every reference (DR-28, DR-35, DR-36).

At RTL freeze (record `r19`) the placed timing at the slow corner, with
scan, clock gates, OCV and uncertainty, was -0.202 ns for the partition
(2.4% of the period) and +0.532 ns for the top (run `r17`). CI passed on
the frozen RTL with the sign-off's coverage and mutants at the bars: 29 and
15 of 30 and 20 mutants in the partition and 27 and 16 at the top (release
1.1: 29 and 16, 28 and 17), lines and branches 99.63% and 99.12% partition,
99.09% and 98.74% top.

## Continuous integration

CI (`.ci/run` on a clean clone with an empty HOME and no other
environment) passed on commit c19f638 in 12 minutes (739 s) with no other
run on the machine, on commit 3d67aed, release 2.1's documents, in 14
minutes (811 s), on commit 2136f35, the mends of release 2.2, in 17
minutes (1,043 s) beside a sign-off run, and on commit 2eb9430, release
2.2, in 14 minutes (863 s) beside its release run, and on commit
1c3999d, release 2.2's documents, in 13 minutes (770 s) with no other run
on the machine. It runs every unit test in `tests/unit/`, the model checks
with the bad inputs of the drift, loss and FIFO checks, the sign-off's
lock, design, bench, coverage and mutants on both levels, the partition
through placement with its equivalence proof, the early sign-off of both
levels, and the floorplan and rules checks. The coverage and mutants start
as soon as the bench has passed, beside the unit tests and model checks,
and the top's coverage and mutants are the longest step (547 s on
c19f638). On c19f638 the sign-off's coverage and mutants were, at the
bars of 90% and of 26 of 30 and 14 of 20 mutants: 99.63% and 99.12% of
lines and branches and 29 and 15 mutants in the partition, 99.09% and
98.74% and 27 and 17 at the top (release 1.1: 29 and 16, 28 and 17).

## Targets and results

Measured on release 2.2 in its release run `r26` (commit 2eb9430, at the
release bars), by the sign-off command or by the project's own check named
in the last column, unless a row names another run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV | 8.333 ns, slack >= 0 | +0.419 ns partition, +0.291 ns top | sign-off |
| Hold and removal at fast, 50 ps uncertainty | slack >= 0 | +0.091 ns partition, +0.037 ns top, in both modes; `rst_core_n` removal in shift +0.235 ns | sign-off, both modes |
| Flat timing across the hierarchy | slack >= 0 | +0.291 ns setup, +0.070 ns hold, in both modes; recovery and removal pass | `make flat-timing` on the sign-off outputs |
| `scan_en` in shift, 40 ns tester cycle | slack >= 0 | from the pin through both levels: +17.99 ns setup (slow), +0.43 ns hold (fast); every shift path: +25.64 ns setup partition, +0.29 ns top (the held commit word, bounded by one core period in both modes) | `make flat-timing`; sign-off timing, shift mode |
| Symbol pace | 983 cycles a symbol | 983 | bench `workload`, `FIGURE symbol_cycles` |
| Latency, last sample to `sv_last` | 2,400 cycles | 1,444 | bench `workload`, `FIGURE latency_cycles` |
| Bench runs | all pass | 12 runs at the top, 11 at the partition, on RTL and on both netlists from four starts; every unit test in `tests/unit/` | sign-off bench and gatesim; CI |
| Implementation loss of the soft values | 0.25 dB | 0.068 dB at 12 dB, 0.001 dB at 9 dB backoff | `make model-loss` |
| Static IR drop, partition share | 1.0% | 0.125% | sign-off |
| Static IR drop, top share | 2.0% | 1.11% | sign-off |
| Static IR drop, levels added | 3% a rail | 1.18% VDD, 1.23% VSS | `make ir-levels` |
| Idle standard-cell power | 15% of full load | 3.24% (3.93 mW against 121.5 mW) | `make idle-power-routed`, routed netlists with parasitics |
| Power at full load, typical corner | none | 224.7 mW block, 47.5 mW a partition | sign-off |
| Die area | 9,760,000 um2 top, 1,875,000 um2 partition (ceilings); 9,346,759 and 1,784,209 um2 (the outline's goals) | 9,346,758 and 1,784,208 um2 | sign-off goals |
| Utilization, block | 52% | 51.0% | `make floorplan-routed-top` |
| Channels between partitions | 30 um | 29.76 um | `doc/floorplan.rst` |
| Outline | 2:1 | 4,322.88 x 2,162.16 um | `doc/floorplan.rst` |
| Rules: trunks, padding, reserved tracks | 0 | 0, 0, 0 on both routed levels | `make rules-routed-fbank rules-routed-top` |
| Scan chains | about 1,000 flops | 894 or 895 a partition chain, 460 to 560 in the top, 26 chains pass the shift | `make scan-fbank scan-routed-top` |
| Coverage, lines and branches | 90% | 99.63% and 99.02% partition, 99.10% and 98.67% top | sign-off coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 and 15 partition, 27 and 17 top | sign-off mutants |
| Control outputs known after reset | none unknown | none unknown, RTL and routed netlists | `make xstate-rtl xstate-routed` |
| Equivalence, netlist and RTL | equal | equal, both levels | sign-off `rtl` and `equiv`, `make eq-fbank eq-routed-top` |
| Block placed standard-cell area (release's goal) | 2,635,000 um2 | 2,629,819 um2 (the job's 2,329,000 um2 missed, see Open items) | `make block-area` |
| Memories | 19 | 19 | layout |
| Placed cells | about 88,000 | 152,749 (4 x 30,500 + 30,749) | sign-off placement |

## Open items

- The job's area bound of 2,329,000 um2 is missed: the routed block is
  2,629,819 um2 in release 2.2 (9.7% less than release 1.1; release 2.0
  2,622,298 um2, release 2.1 2,628,287 um2), after the three changes given under Release 2.0. What remains is registers
  that the schedule needs, the combiner that the locked testbench fixes,
  the scan swap and the clock trees; the next roundings would cost more of
  the loss budget than is left (plan, Area plan).
- The loss bound of 0.25 dB passes against the ideal chain because the
  converter's clipping sets its noise at 12 and 9 dB backoff. Against the
  converter's quantization alone release 1.1 loses 1.18 dB and release 2.0
  1.21 dB, and no datapath with 16-bit subband words meets 0.25 dB there:
  their rounding and the combiner's alone give 0.32 dB (`doc/model.rst`).
- Release 2.2, as release 2.1, catches one mutant fewer than release 1.1 in one class at
  each level, above the bars: the partition 15 of 20 control mutants
  against 16, and the top 27 of 30 against 28 (its 17 of 20 control
  mutants equal release 1.1's). The locked testbench cannot change, so the
  unit tests were extended and catch several of the survivors, which the
  sign-off's figure does not count (`doc/verification.rst`).
- Timing recovery measures on the combined low band (subbands 41 to 106),
  not on the pilots that the requirements name (design review DR-27); the
  departure is recorded for the requirement's owner.
- Three window lanes (`WINDOW_LANES = 3`, which the specification accepts)
  cannot keep the symbol pace at an odd window base (`doc/plan.rst`,
  section Three lanes; record `r09`). `make bench-lanes3` is the listed
  miss and stays out of CI. Four lanes, the value built, keep the pace.
- The stall budget is 59 cycles at either window base, also with a stall
  in every readout. At an even base a stall with no stall or drop in the
  three readouts before it may last 167 cycles. A longer stall of up to 700
  cycles at an even base, or 600 at an odd one, drops at most one symbol,
  and the next one is delivered in full.
- The bench's drift cases end after 30 symbols, while the loop is still
  settling. The settled output SNR of 26 to 27 dB at 100 ppm is the
  model's.
- The cell counts remain above the requirements' estimates (about 18,000
  a partition and 16,000 for the top); the specification's limits plan
  36,000 and 32,000 cells, which hold them.

## Building

The project needs the installed tools of this machine: the sign-off command
`signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (which also says which tool runs each step),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, the bench runs with inside checks, every unit test in `tests/unit/`, the model checks with the bad inputs of the drift and loss checks, mutants, partition through placement, equivalence, early sign-off of both levels, floorplan and rules checks |
| `make layout` | both levels to GDS, with the partition's views |
| `make signoff` | the whole rebuild of both levels from the RTL, the sign-off command on the partition and the top, and the project's own checks of the routed layouts; `make signoff SIGNOFF_ARGS=--release` at the release bars, with a summary in `build/signoff-logs/summary.txt` |
| `make handoff` | GDS, abstract, Liberty by corner, netlists, parasitics, plain constraints by mode and the rules report for chip integration, from the top and the partition, in `build/handoff/`, each read back |
| `make picture` | the layout pictures of the top and the partition from their GDS |
| `make bench-runs` | the bench's runs with the inside checks |
| `make bench-lanes3` | the three-lane runs (a listed miss) |
| `make model` | the fixed-point and cycle models (CI runs both) |
| `make model-loss` | the implementation loss of the soft values against the specification's 0.25 dB, the noise that the filter bank's roundings add to release 1.1's (at most 1.5% of the converter's quantization noise), and saturation at 6 dB backoff |
| `make unit-blocks` | the four block-level unit tests: `unit-fft16`, `unit-transform`, `unit-window`, `unit-ahb-regs` |
| `make unit-commit unit-commit-hreset unit-bridge-reset unit-bridge-hreset unit-timing-loop unit-fe-corr unit-enable-mark` | the top's unit tests of weight commits during readouts, `hresetn` in a stall that holds a weight commit, a core reset and `hresetn` across memory transfers, the timing loop against its model, `FE_CORR` after each reset and an enable, and an enable after a disable near a mark |
| `make model-stall-reach` | single `sv_ready` stalls across a readout in the cycle model: what each drops (about 7 minutes, not in CI) |
| `make pin-positions PIN_POSITIONS_DEF=...` | the top's pin positions from a routed DEF, which later layouts keep (`flow/top/pin_positions.tcl`); `make pins-routed-top` checks the routed top against them |
| `make outline-goals` | each level's die-area goal in its sign-off configuration, from the outline in `flow/outline.mk` |
| `make supply-feeds` | the top's supply feed points in `signoff/irx_top.common.toml`, from the placed top's TopMetal2 straps |
| `make area-compare AREA_BEFORE=BUILD` | both levels' routed standard cells by unit and by what the flow added, against an earlier release's breakdowns in another build folder (`make area-breakdown` there), as tables in `build/area/` |
| `make block-area` | the block's placed standard-cell area from the routed layouts of both levels, against the release's goal of 2,635,000 um2, with the 20% bound reported |
| `make tie-drive` | the tie cells' rise and fall into a load at the slow corner, from which the load limit of a shared tie comes |

`build/` should be a link to a folder outside the checkout. CI starts from
an empty one. The sign-off's record figures (`runs/signoff.csv`) are
written by a run of their own, since the sign-off command does not take
`--record` together with `--release`.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedule, the
  clocking, the budgets and the floorplan summary
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/floorplan.rst`: outline and its settings, macro and pin placement, grid, spare cells
- `doc/integration.rst`: hand-off views and integration notes
- `doc/verification.rst`, `doc/model.rst`: bench, model, cases
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
- `eco/eco1/`: ECO 1's patches and scripts, which run at commit 178bc70
