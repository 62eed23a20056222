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

The picture is the routed top's GDS with the four partitions merged, the
power grid left faint: the four partitions in a row along the south edge,
each with its four memories, and the top's band with its three weight
memories and its own logic along the north edge. It was drawn by
`scripts/picture/layout_png.py` (`make picture`) from the top after ECO 1
(run `r12`; the layout is the same in `r13`), the one handed off in release
1.1; `doc/floorplan.rst` has the partition's.

## Status

Release 2.0, the same receiver on less area, is in work on this branch and
is not signed off. Its sources carry ECO 1, so `LOOP` resets to 0x0000_0602
from the RTL; the filter bank's arithmetic is sized from the model (plan,
sections Arithmetic and Area plan), the sample FIFOs hold 8 words, and both
levels gain spare cells. At synthesis a partition is 25,544 cells and the
top 25,531 (release 1.1: 28,929 and 27,765). The layouts, the new outline
and the sign-off of release 2.0 are not done yet; until they are, the
figures below are release 1.1's, from its own commit.

Release 1.1 is commit 178bc70, and both levels are signed off: release
1.0 with one functional ECO on its routed top (ECO 1), after which `LOOP`
resets to the nominal loop gains 0x0000_0602 (release 1.0 reset it to
0x0000_0A04). On a clean checkout of commit 178bc70 with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` rebuilt both levels of
release 1.0 from the RTL (routed DEFs with the hashes recorded in r12),
applied ECO 1 to the routed top as a scripted stage, and ran the sign-off
command at the release bars on the partition and on the ECO top together
with every own check of the ECO layout (record `r13` in `runs/`).

- The partition `irx_fbank` is signed off: SIGNOFF PASS.
- The ECO top `irx_top_eco1` is signed off: SIGNOFF PASS. Its sign-off
  configuration lists the 20 registers that ECO 1 inverted as retimed, so
  the proof of its netlist against the RTL (`rtl`) passes at the default
  draw; in r12, without that entry, it failed and stood open as a `tool:`
  row, which is gone.
- Every own check of the ECO layout passed, and `make handoff` wrote the
  hand-off folder from the ECO layout and read each view back.

The figures below come from that run unless they name another. The commits
after 178bc70 changed documents and comments only until the first step of
release 2.0, which moves ECO 1 into the sources (RTL, testbench, unit test
and documents), so that the top is built with `LOOP` resetting to
0x0000_0602 and no ECO stage. As a release does above 10,000 cells, the
sign-off runs leave out the kit's extra DRC rules.

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | 8b916d4 | run `r11` (layouts built from commit 677aa4d), repeated on 8b916d4 | both levels from the RTL; rebuilt from a checkout of commit 8b916d4 |
| 1.1 | 178bc70 | run `r13`: both levels signed off (SIGNOFF PASS) | release 1.0 with ECO 1: `LOOP` resets to 0x0000_0602; rebuilt from a checkout of commit 178bc70, which was signed off against the testbench lock of its time |

Commit d3ebaad was first named release 1.1 (run `r12`): the same layouts,
with the partition signed off and the ECO top failing the sign-off's `rtl`
check. Commit 178bc70 adds the ECO top's retimed entry, make targets for
the four unit tests that no target ran (two of the tests fixed) and for
the drift check's bad inputs, and ECO 1's unit-test patch; nothing in the
RTL, the constraints or the layouts changed.

A release is named by its commit: tags do not travel with the project's
branch, so a clone has none. The plan (`doc/plan.rst`, section Engineering
changes) says how an ECO is kept and run, and commit 178bc70 holds ECO 1's
patches with their description (`eco/eco1/README.rst` there).

RTL freeze was declared at commit 161acd0. The changes after it up to
release 1.0 are listed here, each with the test or report that failed
before it (ECO 1 came after, as patches, and is described below):

- FIFO clears in each side's own clock, the AHB slave released straight
  from `hresetn`, a timing loop whose phase wraps without a slip, and an
  end transfer for a dropped symbol (design review DR-12 to DR-15, each
  with the bench case that failed before, `doc/design_review.rst`).
- All four partitions restart together on a new acquisition's mark
  (DR-16). Before it the bench run `acquisition` failed: the mark was
  ignored and a symbol holding samples of both alignments came where the
  new symbol 3 was due.
- The partitions' idle flags reset to 1, and a weight commit no longer
  counts as receive activity. Before it `STATUS.RX_ACTIVE` read 1 in hclk
  cycles 5 and 6 after the core's release, with no symbol in flight
  (`rst_core_readout`, which now reads `STATUS` in every hclk cycle from the
  release to the first mark).
- The timing loop measures on the combined low band and acquires with one
  whole-sample step (DR-17 to DR-27). Before it `pullin_early` failed: a
  start one sample early was never pulled in at the nominal gains.
- An assertion in the timing loop that its update finds the symbol sums
  settled, since the update uses terms registered from them a few cycles
  before (a multicycle path inside one clock). It was seen to fail with the
  update moved earlier in a scratch copy.

A core reset in mid-symbol changed the specification only: the decoder's
soft-value input is reset with the core domain and discards a symbol cut
without `sv_last` (`doc/interface.rst`, Core reset and the soft-value
stream); the bench run `rst_core` tests it in mid-readout.

| Level | Cells at synthesis | Placed cells | Standard-cell area placed (um2) | Macro area (um2) |
|---|---|---|---|---|
| `irx_fbank` (each of four) | 28,929 | 34,769 | 606,398 | 403,270 |
| `irx_top` (own cells) | 27,765 | 32,856 | 485,686 | 450,307 |
| block | 143,481 | 171,932 | 2,911,278 | 2,063,387 |

The top's cells at synthesis are release 1.0's netlist, on which ECO 1
placed 24 inverters; the patched RTL alone synthesizes to 27,799 cells,
which serve only as the reference of the ECO's equivalence proof.

The die is 4,418.88 x 2,207.52 um (9,754,766 um2, under the locked goal of
9,760,000), and a partition 1,873,730.88 um2 (goal 1,875,000).

## Targets and results

Measured in the release run `r13` (commit 178bc70), on the partition and
the ECO top, by the sign-off command or by the project's own check named
in the last column. Rows marked r11 were not measured again; the layouts
they describe did not change, or changed only by ECO 1's 24 inverters. The
own checks are named by their present targets, which run on the top as
built from the RTL; in r13 each ran on the ECO top under a target of its
own.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV | 8.333 ns, slack >= 0 | +0.144 ns partition, +0.462 ns top | sign-off |
| Hold and removal at fast, 50 ps uncertainty | slack >= 0 | +0.013 ns partition, +0.043 ns top | sign-off, both modes |
| Flat timing across the hierarchy | slack >= 0 | +0.144 ns setup, +0.013 ns hold (func); recovery and removal pass; shift passes | `make flat-timing` on the sign-off outputs |
| `scan_en` in shift, 40 ns tester cycle | slack >= 0 | +18.01 ns setup, +0.11 ns hold top; +26.38 ns and +0.18 ns partition | sign-off timing, shift mode (r11) |
| Symbol pace | 983 cycles a symbol | 983 | bench `workload`, `FIGURE symbol_cycles` |
| Latency, last sample to `sv_last` | 2,400 cycles | 1,444 | bench `workload`, `FIGURE latency_cycles` |
| Bench runs | all pass | 12 runs with 19 scenarios at the top (the present bench), 11 runs at the partition | sign-off bench |
| Static IR drop, partition share | 1.0% | 0.15% VDD, 0.12% VSS | sign-off |
| Static IR drop, top share | 2.0% | 1.25% VDD, 1.23% VSS | sign-off |
| Static IR drop, levels added | 3% a rail | 1.40% VDD, 1.36% VSS | `make ir-levels` |
| Idle standard-cell power | 15% of full load | 3.23% (4.33 mW against 134.1 mW) | `make idle-power-routed`, routed netlists with parasitics |
| Power at full load, typical corner | none | 240.2 mW block, 51.2 mW a partition | sign-off |
| Die area | 9,760,000 um2 top, 1,875,000 um2 partition | 9,754,766 and 1,873,731 um2 | sign-off goals |
| Utilization, block | 52% | 51.8% | `make floorplan-routed-top` |
| Channels between partitions | 30 um | 29.76 um | `doc/floorplan.rst` |
| Outline | 2:1 | 4,418.88 x 2,207.52 um | `doc/floorplan.rst` |
| Rules: trunks, padding, reserved tracks | 0 | 0, 0, 0 on both routed levels | `make rules-routed-fbank rules-routed-top` |
| Scan chains | about 1,000 flops | 975 a partition chain, 452 to 996 in the top, 26 chains pass the shift | `make scan-fbank scan-routed-top` |
| Coverage, lines and branches | 90% | 99.14% and 98.72% partition, 98.74% and 98.44% top | sign-off coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 and 16 partition, 28 and 17 top (the present bench) | sign-off mutants |
| Control outputs known after reset | none unknown | none unknown, RTL and routed netlists | `make xstate-rtl xstate-routed` |
| Equivalence, netlist and RTL | equal | equal, both levels (the ECO top against the patched RTL; 437 of 11,434 points of the sign-off's `rtl` check on random cycles) | sign-off `rtl` and `equiv`, `make eq-fbank eq-routed-top` |
| Memories | 19 | 19 | layout |
| Placed cells | about 88,000 | 171,932 (4 x 34,769 + 32,856) | sign-off placement |

CI (`.ci/run` on a clean clone with an empty HOME and no other
environment) passed in 19 minutes (1,115 s) on the release commit 178bc70,
beside the release run on the same machine, and in 19 minutes (1,158 s) on
commit cdb5761, which adds only documents and a comment, on a quiet
machine. It runs every unit test in
`tests/unit/` (the four block-level ones through `make unit-blocks`) and
the model checks with the drift check's bad inputs (`make
model-drift-bad`). On release 1.1 it also ran ECO 1's patch check with its
patched bench and register-file test, which the sources now hold.

## Release 1.1

Release 1.1 is commit 178bc70: release 1.0 with ECO 1, which resets `LOOP`
to the nominal loop gains 0x0000_0602, so that firmware that enables
receive without writing `LOOP` acquires and tracks at the nominal gains.
At that commit the change is three patches in `eco/eco1/` applied to a copy
of the sources, and a scripted stage (`flow/scripts/eco_reset_values.tcl`)
on release 1.0's routed top: the 20 flops whose reset value changes keep their cells
and places and store the other polarity, with 24 inverters in free sites
beside them; 51 nets are routed again and nothing else moves. The partition
is release 1.0's. The verdict lines of the release run `r13`:

```
SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS irx_top_eco1: 32 passed; not applicable: rebuilt, faults
```

The ECO top's sign-off configuration (`signoff/irx_top_eco1.toml` at that
commit) lists the 20 changed registers as `[[retimed]]`, with `make
eq-eco1` as their proof: their flops store the complement of the RTL
register under the same name. With it the sign-off's `rtl` check passes 7 of 7 items at the default
draw (437 of 11,434 compare points on random cycles); without it, in r12,
it paired none of 1,374 untouched array registers and failed. The ECO
top's frozen figures against the ECO's goals, set from the planned change
before the first ECO run:

| Figure | Goal | Measured |
|---|---|---|
| cells added | at most 24 | 24 |
| cells removed | 0 | 0 |
| cells resized | 0 | 0 |
| cells moved | 0 | 0 |
| nets rerouted | at most 51 | 51 |

The ports, pin shapes and order, outline, clock tree and placement of the
release's routed top showed 0 changes. The sign-off's worst slacks moved
by at most 1.4 ps in any mode and corner (`runs/r12-eco1.rst` gives each,
before and after). The patched bench reads `LOOP` in the first `hclk` cycle after
`hresetn` and gets 0x0000_0602, and its pull-in and drift cases run with no
`LOOP` write and match the model at the new reset gains. The register
file's unit test on the patched copy expects the new reset value as well.

## Release 1.0

Release 1.0 is commit 8b916d4. On a clean checkout of it
with an empty build folder, `make signoff SIGNOFF_ARGS=--release` passed
every step in 102 minutes, and `make handoff` wrote the hand-off folder and
read each view back. Both levels' routed DEFs were identical to those of
r11, and the sign-off's figures and the own checks' reports equal r11's
(record `r11`). The verdict lines:

```
SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS irx_top: 31 passed; not applicable: frozen, rebuilt, faults
```

After the release the bench gained three cases, which catch the top's
mutants 5, 11 and 109 (`pullin_threshold` in the run `pullin`, a core
clock hold before the mark in `toggle`, and a second saturated value in
`fullscale`). The RTL, constraints and layouts are unchanged. The sign-off's
bench, coverage, mutant and gate-level checks on the release layouts then
gave 28 of 30 and 17 of 20 mutants caught at the top (29 and 16 at the
partition), the same coverage as r11, and every bench run and gate-level
run passed at both levels (`signoff run --only
bench,coverage,mutants,gatesim`, SIGNOFF PARTIAL by design, on commit
8027b16). The top's remaining survivors (1, 23, 92, 99, 101) and the
partition's are listed with their reasons in `doc/verification.rst`. CI
passed on commit 8027b16 in 19 minutes (1,163 s).

## Open items

- In release 1.1, the sign-off's `rtl` check on the ECO top with its
  retimed entry was run at two draws (the default and `--seed 3`), both passing; that the
  pairing holds at every draw is not shown (`runs/r13-release-1.1.rst`).
- Timing recovery measures on the combined low band (subbands 41 to 106),
  not on the pilots that the requirements name (design review DR-27). In
  the fixed-point model an error on the low-band pilots alone missed the
  whole-sample step of a start one sample off in 36% to 47% of blocks
  (1.0% to 2.7% on the low band), and at 100 ppm slipped wrongly in 6 and
  9 of 12 runs, with a median output SNR of 4 and 13 to 16 dB against 26 to
  27 dB. The departure is recorded for the requirement's owner.
- Three window lanes (`WINDOW_LANES = 3`, which the specification accepts)
  cannot keep the symbol pace at an odd window base: the 68 prime reads of
  an odd base cost at least 35 cycles a symbol, and every symbol after a
  slip to an odd base is dropped (`doc/plan.rst`, section Three lanes;
  record `r09`). `make bench-lanes3` is the listed miss and stays out of
  CI. Four lanes, the value built, keep the pace at every base.
- The stall budget is 59 cycles of `sv_ready` low at an odd window base
  (167 at an even one); a longer stall drops exactly one symbol.
- The bench's drift cases end after 30 symbols, while the loop is still
  settling: 9.2 to 12.5 dB over their last ten symbols. The settled output
  SNR of 26 to 27 dB at 100 ppm is the model's.
- The cell counts are far above the requirements' estimates (about 18,000
  a partition and 16,000 for the top), because the 16-point engine forms
  its sums exactly and the kit has no full adder (`runs/r01`). The
  specification's limits plan 36,000 and 32,000 cells, which hold them.
- Survivors of the mutant draw are listed with their reasons in
  `doc/verification.rst`.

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
| `make outline-goals` | each level's die-area goal in its sign-off configuration, from the outline in `flow/outline.mk` |
| `make supply-feeds` | the top's supply feed points in `signoff/irx_top.common.toml`, from the placed top's TopMetal2 straps |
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
