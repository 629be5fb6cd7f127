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
register port and March C- memory BIST. Its base layers carry 1,328 spare
cells and a metal revision field, so that a fix after tape-out can be made
in metal alone.

![Routed layout](doc/layout.png)

Routed layout of run 16 (Metal2, Metal5 and TopMetal1): buffer 0 along the north edge,
buffer 1 along the south edge with gaps for the south pins, buffer 2 in
pairs at the west and east edges, standard cells in the middle, and the
TopMetal1 straps with the ten supply taps on the north edge. The picture is
made by `make layout-picture` from the final GDS.

## Status

Release 1.1 is signed off: the layout of run 16 (`runs/index.rst`), built
from a clean clone of commit `96ebd12` and judged at commit `c8a8006` with the
lock folder beside it, ended in **SIGNOFF PASS** with the release bars
(`--release`), and every own check passed (`runs/12_release_1_1.rst`).
The metal-only ECO trial on run 16's final database is signed off too: run 18 (`runs/14_eco_hold.rst`), `make
eco-trial` in a clean clone of commit `b32ae28`, mapped the trial change
onto 13 spares from four clusters, spliced its spare flop into a scan
chain, moved the metal revision to 1 and routed the 42 touched nets again
while every other net was held as fixed wiring, and the sign-off of its
result ended in **SIGNOFF PASS** (frozen base layers, equivalence with the
changed RTL, DRC, LVS, antenna and timing in every mode at both corners),
and every own check of `make eco-checks` passed, `eco-nets` among them:
no net that the stage did not touch has new wiring. `signoff/pending` is
empty. The figures below are of run 16 unless a row names run 18.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Tile period (back to back) | at most 20,480 cycles | 18,867 cycles | bench `test=back2back`, RTL and final netlist, run 16 | met |
| Latency, last pixel to record | at most 19,500, one constant | 18,960 in every record of every run | bench, RTL and final netlist (sign-off `gatesim`, 24 of 24 items, each from three random starts and all ones), run 16 | met |
| Setup, every mode, slow corner | no negative slack | +0.265 ns (func, capture, BIST), +23.56 ns (shift; +23.09 ns recovery at a reset pin) | sign-off, extracted, run 16 | met |
| Hold, every mode, slow and fast | no negative slack | +0.026 ns (every mode at fast, `u_banks/xp_rd_data_a[29]` to a scan input of `u_xpower`) | sign-off, extracted, run 16 | met |
| Port budgets | px 2.9 ns, res 3.65 ns, AXI 6.6 ns | in the SDC of every mode | sign-off `sdc`, `clocks`, run 16 | met |
| Slew, load, fanout | Liberty and SDC limits | no pin over; worst SRAM input 0.562 ns of 0.5952 ns at slow (`A_DIN[10]` of `g_buf[2].g_bank[2]`), worst `A_DOUT` load 52.79 fF of 64 fF | sign-off `electrical`, run 16 | met |
| SRAM clock lead | 0.9 to 1.0 ns at the slow corner, every macro | 0.924 to 0.987 ns (0.422 to 0.458 ns at fast) | `make clock-report`, run 16 | met |
| Bus and core trees at the crossings | within 0.3 ns | -0.185 ns (slow), -0.144 ns (fast), `u_sync_core.q` to `u_regs` | `make clock-report`, run 16 | met |
| Static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.61% (7.32 mV VDD, 7.16 mV VSS); map in `doc/ir_map.png` | sign-off `ir`, run 16 | met |
| Idle power | at most 15% of full load (standard cells) | 8.6% (3.73 of 43.18 mW) | `make load-power`, typical corner, run 16 | met |
| Half-load power | at most 60% of full load | 55.0% (23.75 of 43.18 mW) | `make load-power`, run 16 | met |
| BIST power | test current within the full-load case | 64.5% of full load, macros included (30.39 of 47.13 mW; 6.42 mW in the macros, an estimate) | `make load-power`, run 16 | met |
| Flops behind clock gates | at least 90% | 94.7% (4,687 of 4,949; the 89 spare flops count as flops without a gate) | `make gating-share`, run 16 | met |
| SRAM enable only with read or write | no enable without access over the sustained run | 0 of 717,696 macro clock edges | `make sram-enables`, final netlist, run 16 | met |
| DRC, LVS, antenna, routing | no marker | clean, no open net | sign-off, run 16 | met |
| Strict antenna reading | ratio 200, up to 220 may stand | no gate flagged | `make antenna-strict`, run 16 | met |
| SRAM input pins seen by scan | every driven pin net observed | a tap on each of the 55 tapped pin nets of every macro; nine planted faults seen | `make sram-observe`, final netlist, run 16 | met |
| BIST on the final netlist | passes on good memories, reports faults | good in four orders; faults in one macro of each buffer reported with map bit and first address; 7,703 to 7,707 cycles | `make bist-sim`, run 16 | met |
| Scan shift through every chain | nine chains shift | 582 x 7, 580, 206 flops; pass; no macro clock edge in shift; 89 spare flops off the chains | `make scan-sim`, final netlist, run 16 | met |
| Four-state reset | no control output unknown after reset | pass, RTL and final netlist | `make reset-sim`, run 16 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 in the block | `make check-topmetal2`, run 16 | met |
| Spare cells | at least 1% of logic cells, at least 24 clusters, no point over about 150 um from one | 1,328 spares (1,174 gates, flops and clock gates, 154 free ties) in 74 clusters, 2.9% of 40,787 logic cells; farthest row point 149.2 um | `make spare-check`, `make spare-table`, run 16 | met |
| Metal revision | base revision one step above 1.0, metal revision 0, each bit a tie cell | ID 0x50435220 (base 2, metal 0); four ties each beside a spare tie of the other value | bench `test=regs`, unit bench of `pcr_regs`, `make spare-check`, run 16 | met |
| Metal-only ECO trial | SIGNOFF PASS with frozen base layers and equivalence; at least five spare gates from two clusters and one spare flop; metal revision moved by one | SIGNOFF PASS (30 checks passed; lock, rebuilt, levels and faults N/A in the copy); 12 gates and one flop from four clusters, metal revision 1 (ID 0x50435221); 42 nets routed again, stage 103 s; setup +0.265 ns, hold +0.026 ns, as on run 16; every own check of `make eco-checks` passes; an unmappable change is refused (`make eco-unmappable`: no free xor2 within 300 um, nearest at 326.5 um) | `make eco-trial`, run 18; `make eco-unmappable` on run 16 | met |
| ECO stage routes only the touched nets | the other nets keep their wiring | 0 untouched nets changed: 42 touched (14 new, 28 changed), 51,588 other nets held as fixed wiring; special nets unchanged; sign-off's `nets_rerouted` 42 (86 in run 17, before the hold) | `make eco-nets` in `make eco-checks`, run 18 | met |
| Utilization | 52% sets the outline | 55.8% routed with the spares (sign-off), die held at 2172.00 x 1228.50 um; 51.2% placed without the spares, 52.1% with them | sign-off, `make check-floorplan`, run 16 | see the specification, RTL freeze |
| Cells | about 32,000 planned | 40,787 logic cells and 43,168 with synthesis buffers (specification, Size) | sign-off `size`, run 16 | see the specification |
| Coverage, mutants, gate-level bench, equivalence, crossings | sign-off checks | pass (lines 99.7%, branches 97.7%, mutants 28 of 30 and 16 of 20) | sign-off, run 16 | met |
| Project faults (R1, R3, R7, C4) | each turns a passing item into a failing one | all four caught | sign-off `faults` with `--release`, run 16 | met |
| Hand-off views | LEF and Liberty per corner equal to the layout | committed in `views/` from run 16 and equal to the release run's | sign-off `rebuilt`, `make views`, run 16 | met |

Power at full load is 46.8 mW at the typical corner (sign-off `power`,
workload `test=workload`, run 16), about 4.0 mW of it in the macros; the
macro part rests on the SRAM's typical-only Liberty model and is an
estimate.


## Release 1.1

Release 1.1 is commit `c8a8006` with the layout of run 16. It adds ECO
resources to the base layers of release 1.0 and a scripted metal-only ECO
stage. The function, the latency of 18,960 cycles, the back-to-back period
of 18,867 cycles, the ports, the pin positions and the die of 2172.00 x
1228.50 um are those of release 1.0.

What changed since release 1.0:

- The ID register reads 0x50435220: device 0x504352, base revision 2 in
  bits 7:4 set in the RTL, and a metal revision in bits 3:0 whose four bits
  each come from a tie cell of their own (`rtl/pcr_tie.sv`), placed beside a
  spare tie of the other value, so a metal change alone moves the field
  (`doc/interface.rst`, Registers). The benches check the three fields
  apart.
- 1,328 spare cells in 74 clusters (six control clusters by the sequencer,
  bus registers, result, peak, BIST and pixel port, three word clusters of
  16 mux2 and 16 xor2 by the butterfly, cross-power unit and re-estimator,
  59 lattice and 6 fill clusters), placed FIRM before global placement by
  the stage `2_4_spares` (`flow/spares.tcl`), inputs tied low, kept out of
  the repairs and the clock tree, no row point farther than 149.2 um from a
  cluster (specification, ECO resources; table in the integration notes).
- The flow repairs every net to a fanout of 7 and builds clock leaves of 7
  sinks, one below the Liberty limit that sign-off holds, so that a taken
  spare finds room on the nets it joins.
- The metal-only ECO stage (`flow/eco_metal.tcl`, `make eco-trial`,
  `make eco-unmappable`) and the sign-off configuration of its result
  (`signoff/toyon_pcr_eco.toml`), with the trial change under
  `tests/cases/eco_trial/`. The stage holds every net that it does not
  touch as fixed wiring while it routes (`flow/hold_wires.tcl`). The
  trial on run 16's database is run 18: its result ended in SIGNOFF PASS
  and passed every own check of `make eco-checks`, `eco-nets` among them
  (`runs/14_eco_hold.rst`). Run 17, the trial before the hold, also
  passed sign-off, but its router changed 45 nets that the stage had not
  touched (`runs/13_eco_trial.rst`).
- Own checks: `spare-check` (the final layout against the spare rules, with
  `spare-check-bad`), `spare-table`, and spare rules in `check-floorplan`,
  the scan trace and the gating share.
- `make signoff` runs the own checks beside the sign-off command.
- The plan of the ECO resources was reviewed, and its five findings (E1 to
  E5) and the coverage fault D5 are in the design review record with the
  runs that cover them.

The release sign-off run of run 16 (`make signoff SIGNOFF_FLAGS=--release`
in the clean clone, lock folder beside it) gave SIGNOFF PASS (32 checks
passed, the lock check among them; the frozen and hardened-level checks had
nothing to judge), and every own check passed. Its figures are those of
the table above: setup +0.265 ns and hold +0.026 ns in every mode at both
corners with extracted parasitics, SRAM leads 0.924 to 0.987 ns at the slow
corner, static drop 0.61%, power 46.8 mW at full load, idle 8.6%, half load
55.0% and BIST 64.5% of full load, 94.7% of flops behind clock gates with
the spare flops counted without a gate, no gate flagged by the strict
antenna reading, and the die held at 2172.00 x 1228.50 um. The commits
after `c8a8006` add records, documents, the word-cluster rule of
`spare-check`, the ECO stage's files with its hold of the untouched nets and the own
checks' rules for an ECO result (a taken spare flop in the scan trace, a
moved revision tie in the spare check, the nets routed again), and change
no input of the flow. A separate sign-off run with `--record` on
the same layout also ended in SIGNOFF PASS and wrote `runs/signoff.csv`.

The ECO trial, run 18, is `make eco-trial` in a clean clone of `b32ae28` on
run 16's final database. Its change reports a dropped BIST request in
STATUS bit 5 and moves the metal revision from 0 to 1. The stage took 13
spares (12 gates and one scan flop) from the clusters `spare_l08`,
`spare_l09`, `spare_l10` and `spare_bist`, moved revision bit 0 onto its
partner tie, held the 51,588 other routed nets as fixed wiring and routed
the 42 touched nets again in 103 s, with no router or antenna violation.
The sign-off of the result (`signoff/toyon_pcr_eco.toml`) ended in
SIGNOFF PASS: frozen (base layers, ports, pins, pin order and outline of
run 16 kept), equivalence and RTL match with the changed RTL, gate-level
bench with the changed bench, DRC, LVS, antenna and timing in every mode
at both corners (setup +0.265 ns and hold +0.026 ns, as on run 16), and
the record check against release 1.1's figures. `make eco-checks` then
passed on the result: the nets routed again (`eco-nets`: no untouched net
changed), spare check (metal revision 1), scan trace and shift with the
taken flop on chain 6, reset, BIST, SRAM observation, clock report (SRAM
leads 0.924 to 0.987 ns at slow, worst crossing -0.204 ns), TopMetal2,
strict antenna reading and power checks (`runs/14_eco_hold.rst`). Run 17,
the same trial before the stage held the untouched nets, also ended in
SIGNOFF PASS, but its router changed 45 nets that the stage had not
touched (`runs/13_eco_trial.rst`).

The ECO resources are 1,328 spare cells in 74 clusters with a table of
every spare in the integration notes, the four metal revision ties with
their partners, and one load of room on every net and clock leaf. The ECO
stage's target is `make eco-trial` (section Commands).

## Release 1.0

Release 1.0 is commit `1c7b31a` with the layout of run 14, which a clean
clone of `fd500c4` built (`runs/11_release.rst`); the two commits differ
in no input of the flow. `make signoff SIGNOFF_FLAGS=--release` on that
clone ended in SIGNOFF PASS (31 checks passed; the lock, frozen-cell and
hardened-level checks had nothing to judge there, and `signoff lock`
passed in the working repository) and every own check passed. Its figures
were setup +0.265 ns and hold +0.032 ns in every mode, SRAM leads 0.910
to 0.953 ns, static drop 0.63%, power 47.0 mW at full load, idle 8.7% and
half load 55.0% of full load, BIST 63.9%, and 96.4% of 4,860 flops behind
clock gates. Release 1.0 stays buildable from its commit (`git checkout
1c7b31a`, then `make signoff`). It had no spare cells, and its ID register
read 0x50435201.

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
floorplan, scan, grid, spare cells, placement, tree, global and detailed
route, the ECO, trim and tune stages, each on the extraction of the routed
database before it, final views and GDS), builds the hand-off views
(`make views`: GDS, LEF, Liberty for each corner in a session of its own,
both netlists, SPEF at three corners and the SDC of every mode, all from
the final database into `build/views` and checked against each other;
`make views-cases` shows the check rejecting five damaged copies), and then
runs the whole sign-off command, which compares the committed views in
`views/` with the new ones, beside the project's own checks (`scan-sim`,
`reset-sim`, `bist-sim`, `sram-observe`, `clock-report`, `check-topmetal2`,
`antenna-strict`, `power-checks`, `spare-check`), and last the IR drop map
(`ir-map`) from the sign-off run's outputs. It fails if any of them fails.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that
moves the figures, and `SIGNOFF_FLAGS=--release` applies the release bars;
the sign-off command takes the two flags only in separate runs. After a
layout change, `make views-commit` copies the new LEF and Liberty views
into `views/`, and `make spare-table` regenerates the spare cell table of
the integration notes from the final database. `make pin-table
SIGNOFF_RUN=N` regenerates `doc/pin_table.rst`, the pin and supply tap
tables of the integration notes, from the committed LEF and the sign-off
run's IR outputs. Each own check has a companion that shows it failing on
damaged input (`scan-bad`, `reset-bad`, `bist-bad`, `sram-observe-bad`,
`views-cases`, `clock-report-cases`, `load-power-bad`, `spare-check-bad`).

The metal-only ECO stage runs apart from `make signoff`, because the
released design carries no ECO. `make eco-trial` copies the repository,
applies the trial change of `tests/cases/eco_trial/` to the copy,
resynthesizes it, runs the ECO stage on the release's final database and
then the whole sign-off of `signoff/toyon_pcr_eco.toml` on the result, in
`build/eco_trial/`, and last `make eco-checks`, the project's own checks on
the result's database, netlist, parasitics and GDS in that copy (with
`eco-scan-bad`, which shows the scan trace rejecting the taken spare flop
once it is bypassed). It fails if the sign-off or any own check fails.
`ECO_BASE` names the released final database (default
`build/flow/6_final.odb`); its folder must also hold the spare stage's
`2_4_spares.odb` and the final `6_final.def`, which `eco-nets` compares
with the ECO's DEF. The sign-off configuration keeps the block's name, so it
must never run with `--record`. `make eco-unmappable` shows the stage
refusing a change that it cannot map onto free spares. `make eco-null`
runs the stage's routing without its hold on the base with nothing
changed and lists, by `eco-nets`, the nets that the router would draw
again on its own (43 on run 16), which is why the stage holds them.

In run 16 the layout stages took 3 hours 8 minutes on eight threads, with
other runs on the machine for most of it (82 minutes in detailed routing,
37 in the trim stage, 17 in the tree stage and 16 each in the ECO and tune
stages), `make views` 6 minutes and the sign-off run about 55 minutes.
`make eco-trial THREADS=8` (run 18) took 1 hour 43 minutes: under two
minutes in the ECO stage on its four pinned threads, about 50 in the
sign-off of the result (most of it in DRC) and about 50 in `make
eco-checks`, most of it in the strict antenna reading and the power
simulations.
Stages follow the content of their scripts, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `toyon_pcr.sv` |
| `tb/` | top-level testbench (`toyon_pcr_tb.sv`), unit benches (`tb/unit/`), benches of the netlist checks, the faulty SRAM model (`tb/models/`) |
| `model/` | bit-accurate Python model, its tests and the case generator |
| `tests/cases/` | generated tile pairs and expected records, planted design faults for sign-off (`faults/`), the ECO trial change and the unmappable ECO case |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages and the metal-only ECO stage |
| `scripts/` | own checks: floorplan and scan rules, scan shift, reset, BIST simulation, SRAM pin observation, clock report, TopMetal2, strict antenna reading, views, power, IR drop map, pin table, spare cell check and table |
| `views/` | committed hand-off views: LEF and Liberty at slow, typical and fast (made by `make views-commit`) |
| `signoff/` | sign-off configurations of the block and of an ECO result, locked limits, pending items |
| `doc/` | specification, interface, integration notes (with the generated pin and spare cell tables), power and gating, design review record, layout and IR drop pictures |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

`signoff/pending` is empty. The items below are weaknesses of release 1.1.

- The router's checker reads 148 Metal spacing markers in run 16's
  routing (129 between clock tree nets and the Metal1 rails, 19 by the
  bus clock's balance buffers near the `s_axi_awaddr[3]` pin; `make
  eco-null`), which sign-off's DRC deck passes. Whether the deck or the
  router's checker is right on these spacings was not settled. The ECO
  stage holds those nets as they are, so an ECO neither mends nor
  changes them.
- The ECO stage's router takes the pin access points that the base's
  routing stored (`-no_pin_access`), because working them out again with
  held nets crashes its write-back. A spare pin whose stored access
  point the new wiring cannot reach would leave a touched net unrouted,
  and the stage then stops on its check of touched nets without a wire;
  the trial did not meet that case.

- The base keeps every spare flop off the chains, so an untaken spare is
  not tested by scan, and the spares themselves are not covered by any
  test until used. A taken flop joins a chain (runs 17 and 18), but test patterns
  are not generated again for an ECO, so the stuck-at coverage of the new
  gates is not counted.
- The ECO trial's sign-off runs in the copy, where no lock folder lies
  beside it, so its lock check reads N/A; `signoff run
  signoff/toyon_pcr_eco.toml --only lock` passed in the repository. An ECO
  result gets no hand-off views or IR map until it is released.
- A metal revision move leaves the old tie cell on a net of its own,
  unloaded; the spare check counts only a tie whose net has a load.
- The control and word clusters sit at unit centres measured in a global
  placement of release 1.0's netlist (run 15). They are fixed numbers in
  `flow/spares.tcl`, so an RTL change that moves a unit needs them
  measured again.
- Word clusters serve the butterfly, cross-power unit and re-estimator
  only. A word-wide fix in the window, the peak unit or the bank
  multiplexers must take single spares from several lattice clusters.
- The placed design uses 52.1% of the core with the spares and 51.2%
  without them; `make check-floorplan` judges the outline's 52% on the
  cells without spares, because the outline was fixed from the function's
  cells before the spares were added.
- The flow repairs to a fanout of 7 and builds clock leaves of 7 sinks, so
  that every net can take one more load. A second ECO on the same net
  would need a spare buffer to split it.
- The tune stage judges the `A_DOUT` loads on the trim stage's extraction,
  before its own routing (`runs/11_release.rst`). In run 16 the worst pin
  reads 52.79 fF at sign-off, 11.2 fF under its limit.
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
- Mutant survivors in run 16's sign-off draw (28 of 30 caught over all
  modules, one proved equivalent and one set aside; 16 of 20 in control
  logic, one proved equivalent; bars 26 and 14): a bit of the bank address
  mask in `pcr_banks` (the address generator never issues the pattern that
  shows it), the FFT and bank gate-hold terms (the sequencer's enables
  already cover their cycles), the BIST command edge detector (it delays
  BIST by one cycle, which the specification does not fix), `take_short` in
  `pcr_window`, and the idle match of the sequencer's written-pair flag
  inverted (`pcr_seq.sv`, line 157). The written-pair mutant differs only
  for a pair that ends while the sequencer is busy, which `px_ready` never
  allows, so it is equivalent at the ports; a simulation of the twelve
  bench runs and of 24 million cycles of random traffic gave identical port
  values on every edge (`runs/11_release.rst`). The bench's `bist_busy` run
  checks one fault kind in one address order.
