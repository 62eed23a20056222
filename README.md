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

Both levels are signed off. Whole runs of the sign-off command gave
SIGNOFF PASS on the partition `irx_fbank` (layout of commit 2670c87, the
same as that of commit 153e7f4) and on the top `irx_top` (layout of commit
2670c87, constraints and bench of commit 24580a9); record `r08` in
`runs/`, figures in `runs/signoff.csv`. The top's run leaves out the kit's extra DRC rules,
as a release does above 10,000 cells; the partition's run includes them.
The partition passed a second whole run on the final bench of commit
60d908a (29 checks, its record within 2%).
The project's own checks of both routed levels pass (table below).

RTL freeze was declared at commit 161acd0. Four changes came after it, each
from a case of a second design review with a test that failed before the
fix (`doc/design_review.rst`, DR-12 to DR-15): FIFO clears in each side's
own clock, the AHB slave released straight from `hresetn`, a timing loop
whose phase wraps without a slip, and an end transfer for a dropped
symbol. The partition's RTL is unchanged since the freeze.

| Level | Cells at synthesis | Placed cells | Standard-cell area placed (um2) | Macro area (um2) |
|---|---|---|---|---|
| `irx_fbank` (each of four) | 29,118 | 35,085 | 610,134 | 403,270 |
| `irx_top` (own cells) | 26,499 | 31,908 | 467,057 | 450,307 |
| block | 142,971 | 172,248 | 2,907,593 | 2,063,387 |

At 52% utilization these 4.97 mm2 ask for a core of 9.56 mm2; the outline
is a die of 4,418.88 x 2,207.52 um with a core of 9.60 mm2 (51.8%).

Open items:

- The RTL that restarts on a new acquisition's mark (DR-16) passes all
  eleven bench runs, `acquisition` among them, but has not yet been laid
  out or signed off. The front end must mark only the first sample of
  each acquisition.
- The timing loop now measures on the combined low band instead of the
  pilots (design review DR-17 to DR-27, DR-27 recording the departure
  from pilot-based tracking) and slips only at the end of an acquisition.
  The layouts and sign-off above are of the earlier loop and have not been
  rebuilt. The bench's own copy of the loop follows the new rule, and all
  nineteen bench scenarios, the pull-in and drift cases among them, pass on
  this RTL in the sign-off's twelve runs.
- A core reset in mid-symbol leaves the decoder with a partial symbol and
  no end transfer; the specification does not cover that case.
- Right after `rst_core_n` is released, one `STATUS` read can show
  `RX_ACTIVE` at 1 with no symbol in flight, against the register's
  definition; it likely comes from the partitions' idle flags, which reset
  to 0 while their gated clock is still stopped.
- With three window lanes (`WINDOW_LANES = 3`) the partition keeps the
  symbol pace only at an even window base; after a slip it drops every
  symbol. Four lanes, the value in use, keep it (`runs/r03`).
- The stall budget is 59 cycles of `sv_ready` low at the worst window
  base (167 at an even base); longer stalls drop exactly one symbol.
- The cell counts are far above the requirements' estimates (about 18,000
  a partition and 16,000 for the top), because the 16-point engine forms
  its sums exactly and the kit has no full adder (`runs/r01`). The
  specification's limits plan 36,000 and 32,000 cells, which hold them.
- Survivors of the mutant draw are listed with their reasons in
  `doc/verification.rst`.

## Targets and results

Measured on the layouts of commit 2670c87 in the sign-off runs of `r08`,
unless the source says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV | 8.333 ns, slack >= 0 | +0.268 ns partition, +0.544 ns top | sign-off |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.064 ns partition, +0.062 ns top | sign-off |
| Flat timing across the hierarchy | slack >= 0 | +0.268 ns setup, +0.062 ns hold (func); recovery and removal pass; shift passes | `make flat-timing` on the sign-off outputs |
| Symbol pace | 983 cycles a symbol | 983 | bench `workload`, `FIGURE symbol_cycles` |
| Latency, last sample to `sv_last` | 2,400 cycles | 1,536 | bench `workload`, `FIGURE latency_cycles` |
| Static IR drop, partition share | 1.0% | 0.14% VDD, 0.11% VSS | sign-off |
| Static IR drop, top share | 2.0% | 1.27% VDD, 1.25% VSS | sign-off |
| Static IR drop, levels added | 3% a rail | 1.41% VDD, 1.36% VSS | `make ir-levels` |
| Idle standard-cell power | 15% of full load | 3.21% (4.37 mW against 136.0 mW) | `make idle-power-routed`, routed netlists with parasitics |
| Utilization, block | 52% | 51.8% | `make floorplan-routed-top` |
| Channels between partitions | 30 um | 29.76 um | `doc/floorplan.rst` |
| Outline | 2:1 | 4,418.88 x 2,207.52 um | `doc/floorplan.rst` |
| Rules: trunks, padding, reserved tracks | 0 | 0, 0, 0 on both routed levels | `make rules-routed-fbank rules-routed-top` |
| Scan chains | about 1,000 flops | 975 a partition chain, 26 chains pass the shift | `make scan-fbank scan-top` |
| Coverage, lines and branches | 90% | 99.01% and 98.52% partition, 98.61% and 98.25% top | sign-off coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 and 16 partition, 27 and 16 top | sign-off mutants |
| Control outputs known after reset | none unknown | none unknown, RTL and routed netlists | `make xstate-rtl xstate-routed` |
| Equivalence, netlist and RTL | equal | equal, both levels | `make eq-fbank eq-top` |
| Memories | 19 | 19 | layout |
| Placed cells | about 88,000 | 172,248 (4 x 35,085 + 31,908) | sign-off placement |

CI (`.ci/run` on a clean clone with an empty HOME) passed in 870 s on
commit c6aed3f.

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
| `make review-acquisition` | the bench run of a new acquisition on a running receiver (also `make bench-run-acquisition`) |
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
