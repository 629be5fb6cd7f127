# toyon-PCR

toyon-PCR is the band-to-band phase-correlation registration engine of a
pushbroom imager's payload processor. It takes tile pairs of 32 x 32 pixels
(12 bits per band) on a 24-bit valid/ready stream, windows them, runs a 2-D
FFT of both tiles on one radix-2 engine, forms the normalized cross-power
spectrum, finds the correlation peak with a parabola fit on each axis, refines
the shift twice from products of the cross-power spectrum, and returns a
64-bit record (shift in 1/256 pixel, peak height, sequence number, flags) a
fixed number of cycles after the last pixel. It is one flat block,
`toyon_pcr`, in IHP SG13G2 at 137 MHz with twelve 256x32 SRAMs, an AXI4-Lite
register port and March C- memory BIST.

![Routed layout](doc/layout.png)

Routed layout (Metal2, Metal5 and TopMetal1): buffer 0 along the north edge,
buffer 1 along the south edge with gaps for the south pins, buffer 2 in
pairs at the west and east edges, standard cells in the middle, and the
TopMetal1 straps with the ten supply taps on the north edge. The picture is
made by `make layout-picture` from the final GDS.

## Status

The whole sign-off run ends in **SIGNOFF PASS** (30 checks passed, none
open; `frozen`, `levels`, `faults` and `record` had nothing to judge). It
ran in all four modes at the slow, typical and fast corners with extracted
parasitics on the layout built by the scripts of commit `f45570b` (run 8 in
`runs/index.rst`, recorded in `runs/signoff.csv`), and every own check
passes on that layout. `make signoff` from a clean checkout of commit
`214f7d8` rebuilt the same layout (routed, ECO, trim and final databases
byte for byte equal) and ended in SIGNOFF PASS with the `record` check
holding every figure to `runs/signoff.csv` and the `rebuilt` check holding
the committed views. The design is flat, so there is no hierarchy to time
flat. One target of the project's own stays open in `signoff/pending`:
SRAM input observation in scan (design review C4). The weaknesses found so
far, among them one gate pair that a stricter reading of the antenna rule
flags, are listed under open items.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Tile period (back to back) | at most 20,480 cycles | 18,867 cycles | bench `test=back2back`, RTL and final netlist | met |
| Latency, last pixel to record | at most 19,500, one constant | 18,960 in every record of every run | bench, RTL and final netlist | met |
| Setup, every mode, slow corner | no negative slack | +0.036 ns (func, capture, BIST), +23.8 ns (shift) | sign-off, extracted, run 8 | met |
| Hold, every mode, slow and fast | no negative slack | +0.033 ns (func, capture, BIST, fast); +0.017 ns (shift, fast, `rst_n` to the core synchronizer) | sign-off, extracted, run 8 | met |
| Port budgets | px 2.9 ns, res 3.65 ns, AXI 6.6 ns | in the SDC of every mode; port skew 0.186 ns | sign-off `sdc`, `clocks`, run 8 | met |
| Slew, load, fanout | Liberty and SDC limits | worst SRAM input slew 0.542 ns (0.5952), worst `A_DOUT` load 60.2 fF (64), fanout 8 (8) | sign-off `electrical`, run 8 | met |
| SRAM clock lead | 0.9 to 1.0 ns at the slow corner, every macro | 0.912 to 0.973 ns (0.415 to 0.444 ns at fast) | `make clock-report`, run 8 | met |
| Bus and core trees at the crossings | within 0.3 ns | 0.183 ns (slow), -0.094 ns (fast) | `make clock-report`, run 8 | met |
| Static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.59% (7.05 mV VDD, 6.98 mV VSS) at 45.1 mW; map in `doc/ir_map.png` | sign-off `ir`, run 8 | met |
| Idle power | at most 15% of full load (standard cells) | 8.8% (3.65 of 41.45 mW) | `make load-power`, typical corner, run 8 | met |
| Half-load power | at most 60% of full load | 55.1% (22.83 of 41.45 mW) | `make load-power`, run 8 | met |
| Flops behind clock gates | at least 90% | 96.9% (4,675 of 4,824) | `make gating-share`, run 8 | met |
| SRAM enable only with read or write | no enable without access over the sustained run | 0 of 717,696 macro clock edges | `make sram-enables`, final netlist, run 8 | met |
| DRC, LVS, antenna, routing | no marker | clean (0 router violations, 0 DRC markers, LVS match) | sign-off, run 8 | met |
| Scan shift through every chain | nine chains shift | 578 x 7, 572, 206 flops; pass | `make scan-sim`, final netlist, run 8 | met |
| Four-state reset | no control output unknown after reset | pass, RTL and final netlist | `make reset-sim`, run 8 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 in the block | `make check-topmetal2`, run 8 | met |
| Utilization | 52% sets the outline | 53.3% routed, core 2131.68 x 1183.14 um | sign-off `placement`, run 8 | met |
| Cells | about 32,000 | 39,246 logic cells and 41,586 with ABC buffers after synthesis, 47,997 placed after the tree and repair | sign-off `size`, `placement`, run 8 | see runs/ |
| Coverage, mutants, gate-level bench, equivalence, crossings | sign-off checks | pass (lines 99.3%, branches 97.3%, mutants 86.7% and 85.0% in control) | sign-off, run 8 | met |
| Hand-off views | LEF and Liberty per corner equal to the layout | committed in `views/`, equal to the rebuilt ones | sign-off `rebuilt`, `make views`, run 8 | met |

Power at full load is 45.1 mW at the typical corner (sign-off `power`,
workload `test=workload`, run 8), 4.0 mW of it in the macros.

## Required tools

The project builds with the tools of the machine image and installs nothing
else:

- `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off)
- OpenROAD, OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in
  `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`
- KLayout (GDS streaming, DRC decks, pictures; `$PYTHON_EXE` with its
  Python module)
- Verilator 5, Icarus Verilog 13, Python 3 with NumPy, GNU make

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's unit tests (`make model`), checks that the generated
test pairs are up to date (`make cases`), runs every unit bench (`make unit`),
runs `signoff run signoff/toyon_pcr.toml --only lock,design,bench,coverage,mutants`
(`make bench`), builds synthesis, floorplan, scan replacement, power grid and
placement (`make place`), runs `signoff --early` on the placed database
(`make early`), holds the placed design to the floorplan and scan rules
(`make check-floorplan`) and runs sign-off's size, structure, crossings,
equivalence, RTL match, gate-level bench, placement, macro and grid checks on
the placed database (`make logic`). It takes about 30 minutes on 8 threads.

`make signoff` rebuilds the layout from a clean checkout to GDS (synthesis,
floorplan, scan, grid, placement, tree, global and detailed route, the ECO
and trim stages on extracted parasitics, final views and GDS), builds the
hand-off views (`make views`: LEF, Liberty for each corner in a session of
its own, netlists, SDC), runs the whole sign-off command, which compares
the committed views in `views/` with the new ones, and then the project's
own checks (`scan-sim`, `reset-sim`, `clock-report`, `check-topmetal2`,
`power-checks`) and the IR drop map (`ir-map`). It fails if any of them
fails. After a layout change, `make views-commit` copies the new LEF and
Liberty views into `views/`. `make antenna-strict` runs the stricter reading
of the kit's antenna deck on the GDS (about 15 minutes; not part of
`make signoff`, see open items). In the clean build of `214f7d8` the
layout stages took about two hours on eight threads (52 minutes of it in
detailed routing, 23 in the trim stage, 21 in the ECO stage), and the views,
the sign-off run and the own checks 75 minutes. Stages follow the content of their scripts, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `toyon_pcr.sv` |
| `tb/` | top-level testbench (`toyon_pcr_tb.sv`) and unit benches (`tb/unit/`) |
| `model/` | bit-accurate Python model, its tests and the case generator |
| `tests/cases/` | generated tile pairs and expected records |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | own checks: floorplan and scan rules, scan shift, reset, clock report, TopMetal2, views, power, IR drop map |
| `views/` | committed hand-off views: LEF and Liberty at slow, typical and fast (made by `make views-commit`) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, power and gating, design review record, layout and IR drop pictures |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

Nothing fails in the sign-off run. The items below are open or are
weaknesses; the project's own open targets stand in `signoff/pending`.

- The ECO stage's trim buffers moved a macro by 0.10 to 0.12 ns, not the
  0.08 ns it assumes, and the trim stage corrected the overshoot by sizing.
  The own clock report is the judge of the lead at each macro.
- The power grid has Metal5 straps only over the macros; the static drop is
  0.59% against the 1.6% limit at full load.
- `px_valid` passes about 3.7 ns of logic before the skid register, although
  the plan registers the pixel port straight at the boundary. It was the
  worst setup path of the first whole run (-0.028 ns) and needed the trim
  stage's repair.
- The re-estimator halves the parabola fit's error for shifts under one
  pixel but is 4 to 30% worse than the fit for integer shifts and shifts of
  several pixels (doc/specification.rst, accuracy table). The products span
  four bins instead of adjacent bins, because adjacent bins are biased by the
  window.
- No observation path covers the SRAMs' functional input pins in scan
  (design review C4). It needs an RTL change after the freeze and is not
  built.
- `make antenna-strict` (the kit's antenna deck made stricter as sign-off's
  guidance describes: no credit for a diffusion of 0.16 um2 or less) fails
  on the final GDS: it flags the input gate pair of `A_ADDR[0]` inside the
  macro `g_buf[0].g_bank[3]` at a cumulative ratio of 224 against 200 (the
  same guidance says up to 220 may stand). The net runs 176 um on Metal3
  (35.6 um2) along the macro's pin row from a driver that joins it only
  through a Metal4 jog, and the macro's own Metal2 on that pin adds 9 um2.
  OpenROAD reads 190 on the net, without the macro's inner metal, and
  sign-off's antenna check and the kit's own deck pass it. The layout of
  run 7 had two more such gate pairs on side-pair macros (207 and 216),
  which run 8's pin buffers removed. The fix, a diode or a buffer at such
  pins in the trim stage, is not built yet. `scripts/antenna_trace.py`
  traces a flagged gate's net in the GDS (runs/07).
- Hold in scan shift at the fast corner is +0.017 ns on `rst_n` to the
  first core synchronizer stage, held by one delay cell that the trim stage
  inserts; the flow's own SDC leaves that hold untimed.
- The trim stage's `repair_design` did not act on SRAM pins over their
  Liberty limits, although its extraction read them within 1% of
  sign-off's; the stage buffers such pins itself (runs/07).
- Mutant survivors: a bit of the bank address mask in `pcr_banks` (the
  address generator never issues the pattern that shows it), the FFT and
  bank gate-hold flops `busy_q` (the sequencer's enables already cover their
  cycles), the BIST compare enable and background data of one wrapper (only
  a faulty memory shows them, and the bench has none), the BIST command edge
  detector (delays BIST by one cycle, which the specification does not fix),
  and `take_short` in `pcr_window`.
