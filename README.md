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

Routed layout of run 10 (Metal2, Metal5 and TopMetal1): buffer 0 along the north edge,
buffer 1 along the south edge with gaps for the south pins, buffer 2 in
pairs at the west and east edges, standard cells in the middle, and the
TopMetal1 straps with the ten supply taps on the north edge. The picture is
made by `make layout-picture` from the final GDS.

## Status

The layout that the current scripts build is **not signed off**. Run 12
(`runs/index.rst`) is the layout of commit `a66cea8` built from a clean
clone. Its release sign-off run (`--release`, judged on commit `6030df3`,
which changes no flow input) passed every check but four, and all four
failures trace to one open net: the tune stage inserted the bus clock's
delay steps before it started incremental routing, so the first step's
output net (`net16802`, in the `s_axi_aclk` tree) was never routed, which
`routing`, `parasitics` and `lvs` report. The fourth, `faults`, failed
because `make clock-report` printed its verdict but not the lines that say
why, so the R7 fault's expected words did not reach its output. Both are
fixed in the scripts (`runs/10_tune_stage.rst`): the tune stage now starts
incremental routing ahead of its first edit and stops on any net without a
wire, and `make clock-report` prints every failing line. The tune stage
of the fixed script was run again on run 12's trim database (run 13):
sign-off's `routing`, `parasitics`, `electrical` and `slack` passed on it
(78 of 78 timing items, setup +0.265 ns, hold +0.032 ns), and the clock
report passed (leads 0.910 to 0.953 ns, worst crossing -0.173 ns), but no
whole sign-off run of the fixed layout has been made. The four checks
stand in `signoff/pending`.

Run 12 closes the classes that failed run 10: no pin over its slew or load
limit at any corner (run 10: 47 pins, worst 0.879 ns against 0.5952 ns),
every SRAM clock lead within 0.9 to 1.0 ns, and the bus and core trees
within 0.18 ns at every crossing (run 10: 0.43 ns), by the tune stage that
follows the trim stage on its own extraction. Setup and hold are met in
every mode at every corner, and every own check passes on run 12. Its
timing and electrical figures read the open net as an ideal wire. The last
layout that ended in **SIGNOFF PASS** is run 8 (commit `f45570b`), which
has neither the SRAM pin observation nor the registered pixel port. The
figures below are of run 12 unless the run column says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Tile period (back to back) | at most 20,480 cycles | 18,867 cycles | bench `test=back2back`, RTL and final netlist, run 12 | met |
| Latency, last pixel to record | at most 19,500, one constant | 18,960 in every record of every run | bench, RTL and final netlist (sign-off `gatesim`), run 12 | met |
| Setup, every mode, slow corner | no negative slack | +0.265 ns (func, capture, BIST), +23.4 ns (shift) | sign-off, extracted, run 12 (open net read as ideal) | met |
| Hold, every mode, slow and fast | no negative slack | +0.032 ns (every mode at fast, `u_banks/g_buf[0].return_q[5]` to a scan input of `u_fft`) | sign-off, extracted, run 12 (open net read as ideal) | met |
| Port budgets | px 2.9 ns, res 3.65 ns, AXI 6.6 ns | in the SDC of every mode | sign-off `sdc`, `clocks`, run 12 | met |
| Slew, load, fanout | Liberty and SDC limits | no pin over; worst SRAM input 0.520 ns of 0.5952 ns at slow (`A_BIST_ADDR[1]` of `g_buf[1].g_bank[3]`), worst `A_DOUT` load 61.57 fF of 64 fF (run 10: 47 pins over, worst 0.879 ns) | sign-off `electrical`, run 12 | met |
| SRAM clock lead | 0.9 to 1.0 ns at the slow corner, every macro | 0.911 to 0.946 ns (0.436 to 0.457 ns at fast) | `make clock-report`, run 12 | met |
| Bus and core trees at the crossings | within 0.3 ns | -0.176 ns (slow), -0.136 ns (fast), `u_sync_core.q` to `u_regs` (run 10: -0.430 ns) | `make clock-report`, run 12 | met |
| Static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.63% (7.51 mV VDD, 7.16 mV VSS); map in `doc/ir_map.png` | sign-off `ir`, run 12 | met |
| Idle power | at most 15% of full load (standard cells) | 8.7% (3.79 of 43.43 mW) | `make load-power`, typical corner, run 12 | met |
| Half-load power | at most 60% of full load | 55.0% (23.91 of 43.43 mW) | `make load-power`, run 12 | met |
| Flops behind clock gates | at least 90% | 96.4% (4,687 of 4,860) | `make gating-share`, run 12 | met |
| SRAM enable only with read or write | no enable without access over the sustained run | 0 of 717,696 macro clock edges | `make sram-enables`, final netlist, run 12 | met |
| DRC, LVS, antenna, routing | no marker | DRC clean and antenna clean; one open net (`net16802`, the bus clock's first delay step) fails `routing` and `lvs` (run 10: clean) | sign-off, run 12 | **not met** |
| Strict antenna reading | ratio 200, up to 220 may stand | two gates at 200.9, none at an SRAM pin (run 8: 224.1 at an SRAM pin) | `make antenna-strict`, run 12 | met |
| SRAM input pins seen by scan | every driven pin net observed | a tap on each of the 55 tapped pin nets of every macro; nine planted faults seen | `make sram-observe`, final netlist, run 12 | met |
| BIST on the final netlist | passes on good memories, reports faults | good in four orders; faults in one macro of each buffer reported with map bit and first address; 7,703 to 7,707 cycles | `make bist-sim`, run 12 (run 10 in runs/09) | met |
| Scan shift through every chain | nine chains shift | 582 x 7, 580, 206 flops; pass; no macro clock edge in shift | `make scan-sim`, final netlist, run 12 | met |
| Four-state reset | no control output unknown after reset | pass, RTL and final netlist | `make reset-sim`, run 12 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 in the block | `make check-topmetal2`, run 12 | met |
| Utilization | 52% sets the outline | 54% routed (final stage report), die held at 2172.00 x 1228.50 um | final stage, run 12 | see the specification, RTL freeze |
| Cells | about 32,000 planned | 40,723 logic cells and 43,102 with synthesis buffers (specification, Size) | synthesis, run 9 | see the specification |
| Coverage, mutants, gate-level bench, equivalence, crossings | sign-off checks | pass | sign-off, run 12 | met |
| Project faults (R1, R3, R7, C4) | each turns a passing item into a failing one | R1, R3 and C4 caught; R7 failed the clock report but its expected words were not in the command's output (fixed in `make clock-report`, seen by hand) | sign-off `faults` with `--release`, run 12 | **not met** |
| Hand-off views | LEF and Liberty per corner equal to the layout | committed in `views/` from run 12 and equal to the release run's | sign-off `rebuilt`, `make views`, run 12 | met |

Power at full load is 47.0 mW at the typical corner (sign-off `power`,
workload `test=workload`, run 12), about 3.9 mW of it in the macros
(`make load-power`); the macro part rests on the SRAM's typical-only
Liberty model and is an estimate.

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
`views-cases`, `clock-report-cases`). In run 12 the layout stages took
about 2.8 hours on eight threads beside other runs (43 minutes of it in
detailed routing, 41 in the trim stage, 28 in the tune stage, 23 in the ECO
stage), `make views` 8 minutes, the sign-off run about 40 minutes and the
own checks about 30. Stages follow the content of their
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

The items below are open or are weaknesses; the sign-off misses of run 12
stand in `signoff/pending`.

- No layout of the current scripts has ended in SIGNOFF PASS, and release
  1.0 is not made. Run 12's release sign-off run failed `routing`,
  `parasitics` and `lvs` on one open net of the bus clock's delay chain,
  which the tune stage inserted before it started incremental routing, and
  `faults` on the R7 entry, whose expected words `make clock-report` did
  not print. Both causes are fixed in the scripts (the tune stage's
  routing order and its check for nets without a wire, seen to fail on run
  12's database; the clock report's failing lines, seen for R7 by hand).
  The tune stage of the fixed script, run again on run 12's trim database
  (run 13), is recorded in `runs/10_tune_stage.rst`; a clean-checkout
  `make signoff` and the release run with `--release`, followed by a
  separate run with `--record` (the two flags can't be combined), are
  still to be made. `runs/signoff.csv` still holds run 10's figures, which
  run 12's differ from by less than 2% (`record` passed).
- The layout takes 2.8 hours from synthesis to GDS on eight threads and
  the sign-off run about 40 minutes, so the release needs a session of its
  own.
- The integration notes (`doc/integration.rst`) carry the figures of run
  12, whose sign-off failed only on the open net; the pin and tap tables
  are regenerated from its LEF and IR outputs (`make pin-table
  SIGNOFF_RUN=12`). Power in memory BIST has not been measured.
- The tune stage reads a worst `A_DOUT` load of 61.57 fF at sign-off (64 fF)
  on a pin that it judged under 57.6 fF before its own rerouting; the rise
  was not looked into.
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
- Mutant survivors in the sign-off draw: a bit of the bank address mask in
  `pcr_banks` (the address generator never issues the pattern that shows
  it), the FFT and bank gate-hold terms (the sequencer's enables already
  cover their cycles), the BIST command edge detector (it delays BIST by one
  cycle, which the specification does not fix), `take_short` in
  `pcr_window`, and, in run 10's draw, the idle match of the sequencer's
  written-pair flag inverted (`pcr_seq.sv`, line 157). That mutant keeps the
  flag set for the first cycle of the forward transform and differs only for
  a pair that ends while the sequencer is busy, which `px_ready` never
  allows (the port accepts a pair only after the previous one's peak search
  has returned the sequencer to idle), so it is equivalent at the ports; a
  simulation of the twelve bench runs and of 24 million cycles of random
  traffic gave identical port values on every edge. The draw
  passes its bars (28 of 30, and 16 of 20 in control). The BIST compare
  enable and background data are now caught by the BIST bench with faulty
  memories.
