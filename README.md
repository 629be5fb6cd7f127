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

![Placed design](doc/placement.png)

Placed design: buffer 0 along the north edge, buffer 1 along the south edge
with gaps for the south pins, buffer 2 in pairs at the west and east edges,
standard cells in the middle (run `place`, see below).

## Status

The design is **not signed off**. RTL, model, testbench, constraints and the
flow through placement are in place; clock tree, routing, GDS and the whole
sign-off run are still open. The timing and bench figures below come from commit `74d0f99`; the
logic and grid checks from the commit that added `make logic`. Each row names
its run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Tile period (back to back) | at most 20,480 cycles | 18,867 cycles | bench `test=back2back` | met (RTL) |
| Latency, last pixel to record | at most 19,500, one constant | 18,960 in every record of every run | all bench runs | met (RTL) |
| Setup, func, slow corner, placed | WNS at least -0.365 ns (5% of the period) at placement | +0.056 ns, TNS 0 (ideal clocks) | `place` | met at placement |
| Setup and hold, all modes, slow and fast, signed off | no negative slack | setup -0.370 ns, hold -0.029 ns at global route (func) | `groute`, commit `cd40af6` | open |
| Port budgets | px 2.9 ns, res 3.65 ns, AXI 6.6 ns | in the SDC of every mode; early sign-off passes | `early` | constraints only |
| Static IR drop | at most 2% per rail at 1.25 x full load | not run | | open |
| Idle power | at most 15% of full load | not run | | open |
| Half-load power | at most 60% of full load | not run | | open |
| Flops behind clock gates | at least 90% | not measured | | open |
| SRAM enable only with read or write | every cycle of the sustained run | assertion in `pcr_sram_bank` holds in every bench run | bench | met (RTL) |
| Utilization | 52% sets the outline | 50.2% after placement, core 2131.68 x 1183.14 um | `place` | met |
| Cells | about 32,000 | 41,598 after ORFS synthesis with ABC buffers, 31,845 without | `synth` | see runs/ |
| Coverage | 90% of lines and branches | passes | `bench` | met |
| Gate-level bench (with BIST) | every run on the synthesized and placed netlists | passes | `logic` | met before the tree |
| Equivalence, RTL match, structure, crossings | sign-off checks | pass on the placed netlist | `logic` | met before the tree |
| Mutants | 26 of 30, 14 of 20 control | passes, seven survivors listed below | `bench` | met |

## Required tools

The project builds with the tools of the machine image and installs nothing
else:

- `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off)
- OpenROAD, OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in
  `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`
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

`make signoff` runs the whole sign-off command. It is expected to fail until
the layout stages exist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `toyon_pcr.sv` |
| `tb/` | top-level testbench (`toyon_pcr_tb.sv`) and unit benches (`tb/unit/`) |
| `model/` | bit-accurate Python model, its tests and the case generator |
| `tests/cases/` | generated tile pairs and expected records |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | own checks (floorplan and scan rules) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review record |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

The items below are open. Each failing sign-off item stands in
`signoff/pending`.

- The clock tree and global route stages exist (`make cts`, `make groute`,
  outside CI) but do not close yet: the SRAM clock lead is 0.80 to 0.97 ns
  against the planned 0.9 to 1.0 ns, and setup misses by 0.370 ns at global
  route (runs/04_clock_tree_trial.rst). Detailed routing, antenna repair,
  fill, GDS, DRC and LVS have not been built.
- Power, IR drop and timing with extracted parasitics have not been run.
  Gate-level simulation, equivalence, the RTL match, structure and crossings
  pass on the placed netlist (`make logic`), and must be run again on the
  routed one.
- Own scripts not written yet: scan shift simulation through every chain,
  four-state reset simulation, clock gating share, SRAM enable count on the
  netlist, idle and half-load power, clock slew, SRAM clock lead, TopMetal2
  spacing.
- The power grid has Metal5 straps only over the macros. Straps over the
  standard-cell rows blocked the rail via stacks (PDN-0179); IR drop will
  decide whether the TopMetal1 pitch is enough.
- `px_valid` passes about 3.7 ns of logic before the skid register, although
  the plan registers the pixel port straight at the boundary. Placed slack
  there is +0.06 ns.
- The re-estimator halves the parabola fit's error for shifts under one
  pixel but is 4 to 30% worse than the fit for integer shifts and shifts of
  several pixels (doc/specification.rst, accuracy table). The products span
  four bins instead of adjacent bins, because adjacent bins are biased by the
  window.
- No observation path covers the SRAMs' functional input pins in scan
  (design review C4).
- Mutant survivors: a bit of the bank address mask in `pcr_banks` (the
  address generator never issues the pattern that shows it), the FFT and
  bank gate-hold flops `busy_q` (the sequencer's enables already cover their
  cycles), the BIST compare enable and background data of one wrapper (only
  a faulty memory shows them, and the bench has none), the BIST command edge
  detector (delays BIST by one cycle, which the specification does not fix),
  and `take_short` in `pcr_window`.
