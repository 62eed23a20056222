# Raindrop-IRX inner receiver

Raindrop-IRX is the four-port wavelet-OFDM inner receiver of a power-line
modem, on IHP SG13G2 at 120 MHz. It takes 12-bit samples at 62.5 MS/s from
four coupler ports (L-N, L-PE, N-PE, common mode), runs each port through a
512-subband cosine-modulated filter bank, combines the four ports subband by
subband to cancel intercarrier interference, tracks symbol timing from the
pilots, and streams equalized soft values to the FEC decoder. Firmware loads
the prototype and the equalizer weights over AHB-Lite. The filter bank is a
hardened partition (`irx_fbank`) placed four times under the top
(`irx_top`), with 19 SRAM macros in all.

![irx_top layout](doc/irx_top.png)

The picture is the top's GDS (all four partitions merged), drawn by
`scripts/picture/layout_png.py`.

## Status

The partition `irx_fbank` is signed off: a whole run of the sign-off
command on the layout of commit 153e7f4 gave SIGNOFF PASS (record `r06` in
`runs/`). The top `irx_top` is routed to GDS with the four partitions, and
every layout, timing and power check of the sign-off command passes on it
in a partial run (`--only` placement to levels, commit 153e7f4); its whole
sign-off run, with DRC and LVS (started on commit 153e7f4), had not ended
when these figures were written. Until that run says
SIGNOFF PASS the block is not signed off.

RTL freeze is at commit 161acd0. After it, an RTL change needs a reason
from a report, a review or a failing test.

| Level | Cells at synthesis | Standard-cell area placed (um2) | Macro area (um2) |
|---|---|---|---|
| `irx_fbank` (each of four) | 29,118 | 610,134 | 403,270 |
| `irx_top` (own cells) | 27,532 | 469,647 | 450,307 |
| block | 144,004 | 2,910,183 | 2,063,387 |

At 52% utilization these 4.97 mm2 ask for a core of 9.56 mm2; the outline
is a die of 4,418.88 x 2,207.52 um with a core of 9.60 mm2 (51.8%).

Open items:

- The top's whole sign-off run (DRC and LVS of the 9.75 mm2 die with the
  extra rules, the levels check and the record) has not ended; the top
  has no row in `runs/signoff.csv` yet.
- With three window lanes (`WINDOW_LANES = 3`) the partition keeps the
  symbol pace only at an even window base; after a slip it drops every
  symbol. Four lanes, the value in use, keep it (`runs/r03`).
- The stall budget is 59 cycles of `sv_ready` low at the worst window
  base (167 at an even base); longer stalls drop exactly one symbol.
- The cell counts are far above the requirements' estimates (about 18,000
  a partition and 16,000 for the top), because the 16-point engine forms
  its sums exactly and the kit has no full adder (`runs/r01`). The
  specification's limits plan 36,000 and 32,000 cells, which hold them.
- Survivors of the mutant draw that no port shows are listed with their
  reasons in `doc/verification.rst`.
- The idle power ratio comes from the synthesized netlist without
  parasitics, so it is an estimate.
- The top's abstract LEF obstructs the whole of Metal5, the reserved tracks
  included, so a chip router that reads it cannot use the tracks kept for
  the front-end-to-MAC nets; the abstract must leave them open.

## Targets and results

Measured on the layouts of commit 153e7f4 unless the source says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV | 8.333 ns, slack >= 0 | +0.268 ns partition, +0.342 ns top | sign-off, `r06` and top partial run |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.064 ns partition, +0.075 ns top | sign-off |
| Flat timing across the hierarchy | slack >= 0 | +0.268 ns setup, +0.064 ns hold (func), both modes pass | `make flat-timing` on the sign-off layouts |
| Symbol pace | 983 cycles a symbol | 983 | bench `workload`, `FIGURE symbol_cycles` |
| Latency, last sample to `sv_last` | 2,400 cycles | 1,536 | bench `workload`, `FIGURE latency_cycles` |
| Static IR drop, partition share | 1.0% | 0.14% VDD, 0.11% VSS | sign-off `r06` |
| Static IR drop, top share | 2.0% | 1.27% VDD | sign-off, top partial run |
| Static IR drop, levels added | 3% a rail | 1.41% VDD, 1.36% VSS | `make ir-levels`, partition run and top partial run |
| Idle standard-cell power | 15% of full load | 5.5% (estimate) | `make idle-power`, synthesized netlist |
| Utilization, block | 52% | 51.8% | `make check-floorplan-top` |
| Channels between partitions | 30 um | 29.76 um | `doc/floorplan.rst` |
| Outline | 2:1 | 4,418.88 x 2,207.52 um | `doc/floorplan.rst` |
| Rules: trunks, padding, reserved tracks | 0 | 0, 0, 0 on both routed levels | `make rules-routed-fbank rules-routed-top` |
| Scan chains | about 1,000 flops | 975 a partition chain, 26 chains pass the shift | `make scan-fbank scan-top` |
| Coverage, lines and branches | 90% | 99.0% and 98.4% partition, 98.5% and 98.1% top | sign-off coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 and 16 partition, 27 and 16 top | sign-off mutants |
| Control outputs known after reset | none unknown | none unknown, RTL and synthesized netlist | `make xstate-rtl xstate-synth` |
| Memories | 19 | 19 | layout |
| Placed cells | about 88,000 | 173,127 (4 x 35,085 + 32,787) | sign-off placement |

## Building

The project needs the installed tools of this machine: the sign-off command
`signoff` (the project's sign-off: only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (which also says which tool runs each step),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, the bench runs with inside checks, the unit tests, the model checks, mutants, partition through placement, equivalence, early sign-off of both levels, floorplan and rules checks |
| `make layout` | both levels to GDS, with the partition's views |
| `make signoff` | the whole rebuild, the sign-off command at both levels and the project's own checks |
| `make handoff` | GDS, abstract, Liberty by corner, netlist, parasitics, constraints and rules report for chip integration, in `build/handoff/` |
| `make model` | the fixed-point and cycle models (outside CI) |

`build/` should be a link to a folder outside the checkout. CI starts from
an empty one.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the schedule, the
  clocking, the budgets and the floorplan summary
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/floorplan.rst`: outline, macro and pin placement, grid
- `doc/integration.rst`: hand-off views and integration notes
- `doc/verification.rst`, `doc/model.rst`: bench, model, cases
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
