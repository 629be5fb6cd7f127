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

Routed layout of run 14 (Metal2, Metal5 and TopMetal1): buffer 0 along the north edge,
buffer 1 along the south edge with gaps for the south pins, buffer 2 in
pairs at the west and east edges, standard cells in the middle, and the
TopMetal1 straps with the ten supply taps on the north edge. The picture is
made by `make layout-picture` from the final GDS.

## Status

Release 1.0 is signed off: the layout of run 14 (`runs/index.rst`), built
from a clean clone of commit `fd500c4` and judged at commit `1c7b31a`,
ended in **SIGNOFF PASS** with the release bars (`--release`: nothing
pending, and the project faults planted that only a release plants), and
every own check passed (`runs/11_release.rst`). `signoff/pending` is empty.
The figures below are of run 14 unless the run column says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Tile period (back to back) | at most 20,480 cycles | 18,867 cycles | bench `test=back2back`, RTL and final netlist, run 14 | met |
| Latency, last pixel to record | at most 19,500, one constant | 18,960 in every record of every run | bench, RTL and final netlist (sign-off `gatesim`, 48 of 48 runs), run 14 | met |
| Setup, every mode, slow corner | no negative slack | +0.265 ns (func, capture, BIST), +23.45 ns (shift) | sign-off, extracted, run 14 | met |
| Hold, every mode, slow and fast | no negative slack | +0.032 ns (every mode at fast, `u_banks/g_buf[0].return_q[5]` to a scan input of `u_fft`) | sign-off, extracted, run 14 | met |
| Port budgets | px 2.9 ns, res 3.65 ns, AXI 6.6 ns | in the SDC of every mode | sign-off `sdc`, `clocks`, run 14 | met |
| Slew, load, fanout | Liberty and SDC limits | no pin over; worst SRAM input 0.506 ns of 0.5952 ns at slow (`A_DIN[3]` of `g_buf[2].g_bank[2]`), worst `A_DOUT` load 59.89 fF of 64 fF | sign-off `electrical`, run 14 | met |
| SRAM clock lead | 0.9 to 1.0 ns at the slow corner, every macro | 0.910 to 0.953 ns (0.436 to 0.457 ns at fast) | `make clock-report`, run 14 | met |
| Bus and core trees at the crossings | within 0.3 ns | -0.173 ns (slow), -0.135 ns (fast), `u_sync_core.q` to `u_regs` | `make clock-report`, run 14 | met |
| Static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.63% (7.51 mV VDD, 7.16 mV VSS); map in `doc/ir_map.png` | sign-off `ir`, run 14 | met |
| Idle power | at most 15% of full load (standard cells) | 8.7% (3.79 of 43.43 mW) | `make load-power`, typical corner, run 14 | met |
| Half-load power | at most 60% of full load | 55.0% (23.91 of 43.43 mW) | `make load-power`, run 14 | met |
| BIST power | test current within the full-load case | 63.9% of full load, macros included (30.27 of 47.38 mW; 6.42 mW in the macros, an estimate) | `make load-power`, run 14 | met |
| Flops behind clock gates | at least 90% | 96.4% (4,687 of 4,860) | `make gating-share`, run 14 | met |
| SRAM enable only with read or write | no enable without access over the sustained run | 0 of 717,696 macro clock edges | `make sram-enables`, final netlist, run 14 | met |
| DRC, LVS, antenna, routing | no marker | clean, no open net | sign-off, run 14 | met |
| Strict antenna reading | ratio 200, up to 220 may stand | two gates at 200.9, none at an SRAM pin | `make antenna-strict`, run 14 | met |
| SRAM input pins seen by scan | every driven pin net observed | a tap on each of the 55 tapped pin nets of every macro; nine planted faults seen | `make sram-observe`, final netlist, run 14 | met |
| BIST on the final netlist | passes on good memories, reports faults | good in four orders; faults in one macro of each buffer reported with map bit and first address; 7,703 to 7,707 cycles | `make bist-sim`, run 14 | met |
| Scan shift through every chain | nine chains shift | 582 x 7, 580, 206 flops; pass; no macro clock edge in shift | `make scan-sim`, final netlist, run 14 | met |
| Four-state reset | no control output unknown after reset | pass, RTL and final netlist | `make reset-sim`, run 14 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 in the block | `make check-topmetal2`, run 14 | met |
| Utilization | 52% sets the outline | 54% routed (sign-off), die held at 2172.00 x 1228.50 um | sign-off, run 14 | see the specification, RTL freeze |
| Cells | about 32,000 planned | 40,723 logic cells and 43,102 with synthesis buffers (specification, Size) | synthesis, run 9 | see the specification |
| Coverage, mutants, gate-level bench, equivalence, crossings | sign-off checks | pass (lines 99.3%, branches 97.4%, mutants 26 of 30 and 16 of 20); with the bench of `81bf997` lines 99.7%, branches 97.7%, mutants 28 of 30 and 16 of 20, gate-level bench 48 of 48 runs | sign-off, run 14; partial sign-off run on `81bf997` | met |
| Project faults (R1, R3, R7, C4) | each turns a passing item into a failing one | all four caught | sign-off `faults` with `--release`, run 14 | met |
| Hand-off views | LEF and Liberty per corner equal to the layout | committed in `views/` from run 14 and equal to the release run's | sign-off `rebuilt`, `make views`, run 14 | met |

Power at full load is 47.0 mW at the typical corner (sign-off `power`,
workload `test=workload`, run 14), about 3.9 mW of it in the macros
(`make load-power`); the macro part rests on the SRAM's typical-only
Liberty model and is an estimate.

## Release 1.0

Release 1.0 is commit `1c7b31a` with the layout of run 14, which a clean
clone of `fd500c4` built (`runs/11_release.rst`); the two commits differ
in no input of the flow. `make signoff SIGNOFF_FLAGS=--release` on that
clone ended in SIGNOFF PASS (31 checks passed; the lock, frozen-cell and
hardened-level checks had nothing to judge there, and `signoff lock`
passed in the working repository) and every own check passed. A separate
run with `--record` renewed `runs/signoff.csv`. Commit `314106a` adds
the records of the release, and `81bf997` a stronger BIST check to the
testbench's `bist_busy` run (Open items, mutant survivors); neither
changes an input of the flow.

What is signed off: the function against the bit-accurate model (bench,
coverage, mutants, equivalence, the RTL against the final netlist and the
gate-level bench on it), timing in four modes at three corners with
extracted parasitics, slew, load and fanout, clocks and port budgets,
crossings, DRC, LVS, antenna, routing, static IR drop and power, the
project faults, and the hand-off views against the layout. The own checks
add scan shift, four-state reset, BIST with good and faulty memories, SRAM
pin observation, the SRAM clock lead and the trees at the crossings,
TopMetal2 spacing, the strict antenna reading, clock gating, SRAM enables
and the power of idle, half load and BIST against full load.

The hand-off files come from the final database of the layout; LEF and
Liberty are also committed in `views/`.

| File | Content | Made by |
|---|---|---|
| `build/views/toyon_pcr.gds` | layout with filler cells | `make gds`, copied by `make views` |
| `build/views/toyon_pcr.lef` (`views/`) | abstract with pins, supply taps and obstructions | `make views` |
| `build/views/toyon_pcr_{slow,typ,fast}.lib` (`views/`) | port timing model per corner | `make views` |
| `build/views/toyon_pcr.v`, `toyon_pcr_pg.v` | netlist without and with supply pins | `make views` |
| `build/views/toyon_pcr_{slow,typ,fast}.spef` | parasitics per corner | `make views` |
| `build/views/toyon_pcr_{func,scan_shift,scan_capture,bist}.sdc` | constraints of every mode on the block's ports | `make views` |
| `doc/integration.rst`, `doc/pin_table.rst` | integration notes, pin and supply tap tables | written; tables by `make pin-table SIGNOFF_RUN=14` |
| `doc/power.rst`, `doc/ir_map.png` | power at three loads and BIST, IR drop map | `make power-checks`, `make ir-map` |

The open items and weaknesses that remain at release 1.0 are listed under
Open items below, among them the re-estimator's accuracy outside
sub-pixel shifts.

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
floorplan, scan, grid, placement, tree, global and detailed route, the ECO,
trim and tune stages, each on the extraction of the routed database before
it, final views and GDS), builds the
hand-off views (`make views`: GDS, LEF, Liberty for each corner in a session
of its own, both netlists, SPEF at three corners and the SDC of every mode,
all from the final database into `build/views` and checked against each
other; `make views-cases` shows the check rejecting five damaged copies),
runs the whole sign-off command, which compares the committed views in
`views/` with the new ones, and then the project's own checks (`scan-sim`,
`reset-sim`, `bist-sim`, `sram-observe`, `clock-report`, `check-topmetal2`,
`antenna-strict`, `power-checks`) and the IR drop map (`ir-map`). It fails
if any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
after a change that moves the figures, and `SIGNOFF_FLAGS=--release`
applies the release bars; the sign-off command takes the two flags only in
separate runs. After a layout change, `make views-commit`
copies the new LEF and Liberty views into `views/`. `make pin-table
SIGNOFF_RUN=N` regenerates `doc/pin_table.rst`, the pin and supply tap
tables of the integration notes, from the committed LEF and the sign-off
run's IR outputs. Each own check has a companion that shows it failing on
damaged input (`scan-bad`, `reset-bad`, `bist-bad`, `sram-observe-bad`,
`views-cases`, `clock-report-cases`, `load-power-bad`). In run 14 the
layout stages took 2 hours 46 minutes on eight threads (48 minutes of it
in detailed routing, 34 in the trim stage, 26 in the ECO stage and 24 in
the tune stage), `make views` 8 minutes, the sign-off run about 40 minutes
and the own checks about 43 minutes. Stages follow the content of their
scripts, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `toyon_pcr.sv` |
| `tb/` | top-level testbench (`toyon_pcr_tb.sv`), unit benches (`tb/unit/`), benches of the netlist checks, the faulty SRAM model (`tb/models/`) |
| `model/` | bit-accurate Python model, its tests and the case generator |
| `tests/cases/` | generated tile pairs and expected records, planted design faults for sign-off (`faults/`) |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | own checks: floorplan and scan rules, scan shift, reset, BIST simulation, SRAM pin observation, clock report, TopMetal2, strict antenna reading, views, power, IR drop map, pin table |
| `views/` | committed hand-off views: LEF and Liberty at slow, typical and fast (made by `make views-commit`) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes (with the generated pin table), power and gating, design review record, layout and IR drop pictures |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

Nothing stands in `signoff/pending`. The items below are open or are
weaknesses of release 1.0.

- The tune stage judges the `A_DOUT` loads on the trim stage's extraction,
  before its own routing. In run 12 the worst pin (`A_DOUT[15]` of
  `g_buf[1].g_bank[3]`) rose from 54.6 fF to 61.0 fF in the flow's slow
  extraction, through 8.5 fF of new coupling to `din_q[21]`, which the
  stage routed again after sizing that wrapper's `A_DIN[21]` driver
  (`runs/11_release.rst`). The rise is about the stage's 10% margin; the
  pin reads 59.89 fF at sign-off in run 14, 4.1 fF under its limit.
- The ECO stage's trim buffers move a macro by 0.10 to 0.12 ns, not the
  0.08 ns it assumes, and the trim stage corrects the overshoot by sizing.
  The own clock report is the judge of the lead at each macro.
- The power grid has Metal5 straps only over the macros.
- `px_ready` and the window's wake flag are flops, but `px_valid` and
  `px_last` select their next values among three prepared from flops (about
  five cells), because the port must take or refuse the next beat in the
  cycle after a short pair as the interface description states. The pair
  events leave the window from logic on the port register, not from a flop.
- The SRAM pin observation checks the tap on every driven pin net but
  `A_BIST_DIN`, whose one signal the layout splits into branches (BIST
  covers them), and simulates planted faults on nine pin nets only. Two
  faults in one wrapper can cancel in its parity, and a fault inside a macro
  beyond its pin is not seen. A few signals are also read by a second tree
  cell off their pin net; a planted case was still seen, and the check lists
  them.
- March C- with solid backgrounds misses a coupling fault between two bits
  of one word (shown with the fault model).
- The re-estimator halves the parabola fit's error for shifts under one
  pixel but is 4 to 30% worse than the fit for integer shifts and shifts of
  several pixels (doc/specification.rst, accuracy table). The products span
  four bins instead of adjacent bins, because adjacent bins are biased by the
  window.
- The trim stage's `repair_design` did not act on SRAM pins over their
  Liberty limits, although its extraction read them within 1% of
  sign-off's; the stage buffers such pins itself (runs/07).
- The flow's extraction scaled the fast corner's parasitics to 0.80 of
  nominal up to run 8 (`adjust_rc` applies each factor to the extracted
  values); from run 9 it uses 0.89.
- Mutant survivors in the sign-off draw, with the bench of `81bf997`
  (28 of 30 caught over all modules, one proved equivalent and one set
  aside; 16 of 20 in control logic, one proved equivalent; bars 26 and
  14): a bit of the bank address
  mask in `pcr_banks` (the address generator never issues the pattern that
  shows it), the FFT and bank gate-hold terms (the sequencer's enables
  already cover their cycles), the BIST command edge detector (it delays
  BIST by one cycle, which the specification does not fix), `take_short` in
  `pcr_window`, and the idle match of the sequencer's written-pair flag
  inverted (`pcr_seq.sv`, line 157). The written-pair
  mutant keeps the flag set for the first cycle of the forward transform
  and differs only for a pair that ends while the sequencer is busy, which
  `px_ready` never allows (the port accepts a pair only after the previous
  one's peak search has returned the sequencer to idle), so it is
  equivalent at the ports; a simulation of the twelve bench runs and of 24
  million cycles of random traffic gave identical port values on every
  edge. In the release run (run 14, 26 of 30) the BIST compare enable of
  one wrapper and the BIST background data of another, stuck, survived as
  well, because every memory of the design's own bench was good. The
  bench's `bist_busy` run now plants a stuck-at-1 cell on the BIST port of
  all twelve macros (`+sram_fault_port=bist`, so its pairs meet good
  memories) and checks BIST_FAIL, BIST_MAP and BIST_ADDR after both of its
  BISTs, which catches both (`runs/11_release.rst`). It checks one fault
  kind in one address order.
