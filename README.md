# toyon-PCR

toyon-PCR is the band-to-band phase-correlation registration engine of a
pushbroom imager's payload processor. It takes tile pairs of 32 x 32 pixels
(12 bits per band) on a 24-bit valid/ready stream, windows them, transforms
both tiles on one radix-2 FFT engine, forms the normalized cross-power
spectrum, fits the correlation peak and refines the shift twice, and
returns a 64-bit record (shift in 1/256 pixel, peak height, sequence
number, flags) 18,960 cycles after the last pixel. It is one flat block,
`toyon_pcr`, in IHP SG13G2 at 137 MHz with twelve 256x32 SRAMs, an
AXI4-Lite register port, March C- memory BIST, 1,328 spare cells and a
metal revision field. The specification is `doc/specification.rst`, the
ports and registers are in `doc/interface.rst`, and the integration notes
(pins, supply taps, spare cells) are in `doc/integration.rst`.

![Routed layout](doc/layout.png)

Routed layout of run 39, release 1.3 (Metal2, Metal5 and TopMetal1), made
by `make layout-picture` from the final GDS: buffer 0 along the north edge, buffer 1
along the south edge, buffer 2 in pairs at the west and east edges, the
logic in the middle, and the TopMetal1 straps with the ten supply taps on
the north edge.

## Releases

Release 1.3 (ID 0x50435240, base revision 4) is signed off on run 39:
its release run, `make signoff SIGNOFF_FLAGS=--release` at commit
`3961a1c` with the lock folder beside the clone, ended in SIGNOFF PASS
with every own check passing (`runs/23_release_1_3_signoff.rst`). Release
1.3 mends two faults of release 1.2's RTL: a BIST requested during a pair
that ended short after a source gap could take buffer 0 while the window
still wrote a beat to it, and LATENCY stayed at 18,960 cycles at
FFT_POINTS = 4 (now 11,280). Run 39 is the layout of a clean rebuild from
`d127838` (run 38) with the wire order stage before the final stage, which
stores the routed paths of a net whose extraction was split in an order
that the extraction joins and changes no shape: setup +0.052 ns and hold
+0.008 ns, standard-cell power of 25.29, 13.30 and 0.87 mW at full, half
and idle load, and SRAM clock leads of 0.911 to 0.984 ns. Every pin is
where releases 1.2 and 1.1 put it, and the documents' figures are of run
39.

| Release | Commit | Layout | Verdict | Main figures |
|---|---|---|---|---|
| 1.3 | `3961a1c` (synthesis to lead stage built at `d127838`, wire order and final stages at `fa93809`, the same inputs as `3961a1c`) | run 39 | SIGNOFF PASS with `--release` (31 minutes from run 39's build), every own check passes | setup +0.052 ns, hold +0.008 ns, 29.13 mW full load; cells 25.29 mW full, 13.30 mW half (52.6%), 0.87 mW idle; SRAM leads 0.911 to 0.984 ns; 0 router markers; all 226 signal pins in place (`runs/23_release_1_3_signoff.rst`) |
| 1.3, first layout at base revision 4 (superseded) | `d127838` (layout), `0d1b6bc` (views and sign-off) | run 38 | SIGNOFF FAIL (`parasitics`: `u_fft.u_agu/net16700` has a partial RC tree at every corner), every other check and every own check pass; not signed off | setup +0.052 ns, hold +0.008 ns, 29.13 mW full load; cells 25.29 mW full, 13.30 mW half (52.6%), 0.87 mW idle; SRAM leads 0.911 to 0.984 ns (flow); 0 router markers (`runs/22_release_1_3_base_4.rst`) |
| 1.3 at base revision 3 (superseded) | `4f036c0` (synthesis to tune built at `545e7dd`, lead stage at `0af5091`, the same inputs as `4f036c0`) | run 36 | SIGNOFF PASS with `--release` (43 minutes from run 36's build), every own check passes | setup +0.036 ns, hold +0.024 ns, 29.1 mW full load; cells 25.27 mW full, 13.29 mW half (52.6%), 0.88 mW idle; SRAM leads 0.925 to 0.978 ns; 0 router markers; all 226 signal pins in place (`runs/21_release_1_3.rst`) |
| 1.3, ECO trial | `e769750` | run 37 on run 36 | SIGNOFF FAIL (`slack`: setup -0.069 ns from the core reset synchronizer to `s_axi_rdata[5]`), the other 29 checks and every own check pass | 44 nets routed again, metal revision 1; the trial takes the flag's core reset from a late leaf of run 36's reset tree (`runs/21_release_1_3.rst`) |
| 1.2 | `81eabdf` (synthesis to trim built at `b0167d8`, tune at `357b9a4`, lead stage at `192fd4a`, the same inputs as `81eabdf`) | run 34 | SIGNOFF PASS with `--release` (57 minutes from run 34's build), every own check passes | setup +0.002 ns, hold +0.014 ns, 28.8 mW full load; cells 25.01 mW full, 13.14 mW half (52.5%), 0.83 mW idle; SRAM leads 0.924 to 0.980 ns; 0 router markers; all 226 signal pins at release 1.1's positions (`runs/20_release_1_2_lead.rst`) |
| 1.2, ECO trial | `81eabdf` | run 35 on run 34 | SIGNOFF PASS, every own check passes | 14 spares from 6 clusters, metal revision 1, 45 nets routed again, 0 untouched nets changed; the far flop 293 um from its leaf on the spare `buf_8` nearest the net ahead of the leaf (115 um), clocked 0.040 ns before its old siblings; setup +0.0015 ns; worst crossing -0.251 ns (`runs/20_release_1_2_lead.rst`) |
| 1.2, first release run (superseded) | `0d2fd3d` (layout stages from `154d1e0`, trim `6e75668`, tune `63c86ae`, the same inputs as `0d2fd3d`) | run 25 | SIGNOFF PASS with `--release`, every own check passes | setup +0.020 ns, hold +0.025 ns, 28.9 mW full load; cells 24.94 mW full, 13.12 mW half (52.6%), 0.86 mW idle; 0 router markers; 193 of 226 signal pins moved against 1.1, which release 1.2 was to keep (`runs/17_release_1_2.rst`) |
| 1.2 rebuild, pins of 1.1 | `b0167d8` (run 29), `7c23925` (run 32) | runs 29 and 32 | not signed off: run 29 SIGNOFF FAIL (`electrical`: `A_DOUT[31]` of `g_buf[0].g_bank[3]` at 69.15 fF against 64) and `clock-report` FAIL (leads 0.882 and 0.890 ns); run 32 SIGNOFF PASS from the sign-off command (setup +0.002 ns) with `clock-report` FAIL (one lead at 0.894 ns) | all 226 signal pins at release 1.1's positions (`make pin-check`); run 29: setup +0.014 ns, hold +0.026 ns, 28.77 mW (`runs/19_release_1_2_pins.rst`) |
| 1.2, ECO trial on run 25 | `ba740d8` | run 30 on run 25 | SIGNOFF PASS, every own check passes | 14 spares from 5 clusters, metal revision 1, 45 nets routed again, 0 untouched nets changed; the far flop 299 um from its leaf on the spare `buf_8` nearest the net ahead of the leaf, clocked 0.038 ns before its old siblings; worst crossing -0.202 ns (`runs/18_eco_trial_1_2.rst`) |
| 1.2, ECO trial on run 25 (first) | `0d2fd3d` | run 26 on run 25 | SIGNOFF PASS; one own check fails (`clock-report`, a crossing at -0.312 ns against 0.3), the others pass | 14 spares from 5 clusters, metal revision 1, 45 nets routed again, 0 untouched nets changed, the far flop 299 um from its leaf on its cluster's `buf_8` (`runs/18_eco_trial_1_2.rst`) |
| 1.2, first part | after `1cab96f` | run 16 (no rebuild) | measurement and plan only | power breakdown (`doc/power.rst`, Breakdown); recovery plan and targets (`doc/specification.rst`, Power recovery); bench frozen for release 1.2 |
| 1.1, ECO trial | `b32ae28` | run 18 on run 16 | SIGNOFF PASS, every own check passes | 13 spares from 4 clusters, metal revision 1, 42 nets routed again, 0 untouched nets changed (`runs/14_eco_hold.rst`) |
| 1.1 | `c8a8006` (layout built from `96ebd12`) | run 16 | SIGNOFF PASS with `--release`, every own check passes | setup +0.265 ns, hold +0.026 ns, 47.1 mW full load, idle 8.6%, half load 55.0% (`runs/12_release_1_1.rst`) |
| 1.0 | `1c7b31a` (layout built from `fd500c4`) | run 14 | SIGNOFF PASS with `--release`, every own check passes | setup +0.265 ns, hold +0.032 ns, 47.0 mW full load, idle 8.7%, half load 55.0% (`runs/11_release.rst`) |

Each release builds from its commit with `make signoff`. `runs/index.rst`
lists every run with its figures.

## Targets and results

The release 1.3 figures are of run 39, from its sign-off run with
`--record` and the own checks of the same `make signoff`; the release 1.2
figures are of run 34. Release 1.3 keeps release 1.2's targets, which keep
every target of the specification and lower the power targets as the
third column gives (specification, Power recovery, section Targets of
release 1.2).

| Target | Specification | Release 1.2 and 1.3 target | Measured, release 1.2 (run 34) | Measured, release 1.3 (run 39) |
|---|---|---|---|---|
| Tile period, back to back | at most 20,480 cycles | 18,867 cycles | 18,867 cycles | 18,867 cycles |
| Latency, last pixel to record | at most 19,500, one constant | 18,960 | 18,960 in every record, RTL and final netlist | 18,960 in every record, RTL and final netlist |
| Latency and tile period at FFT_POINTS = 4 | about 12,000 cycles | none | 18,960 and 11,187 cycles (RTL) | 11,280 and 11,187 cycles (RTL, `make -C tb/unit/top width4`) |
| Setup, every mode, slow corner | positive | positive | +0.002 ns (func, capture, BIST) | +0.052 ns (func, capture, BIST), +23.88 ns (shift) |
| Hold, every mode, both corners | positive | positive | +0.014 ns | +0.008 ns |
| Port budgets | px 2.9 ns, res 3.65 ns, AXI 6.6 ns | same | in the SDC of every mode | in the SDC of every mode |
| Slew, load, fanout | Liberty and SDC limits | same | no pin over | no pin over |
| SRAM clock lead, slow corner | 0.9 to 1.0 ns | same | 0.924 to 0.980 ns | 0.911 to 0.984 ns |
| Bus and core trees at crossings | within 0.3 ns | same | -0.225 ns | -0.090 ns |
| Static IR drop | 2% per rail at 1.25 x full load, so 1.6% at full load | same | 0.39% at full load | 0.39% at full load (4.66 mV, `doc/ir_map.png`) |
| Full-load standard-cell power | no limit of its own | at most 30.0 mW | 25.01 mW | 25.29 mW |
| Half-load standard-cell power | at most 60% of full load | at most 17.0 mW and 57% of full load | 13.14 mW, 52.5% | 13.30 mW, 52.6% |
| Idle standard-cell power | at most 15% of full load | at most 1.2 mW | 0.83 mW, 3.3% | 0.87 mW, 3.4% |
| BIST power | within full load | within full load | 55.0% (15.90 of 28.93 mW) | 55.6% (16.24 of 29.21 mW) |
| Flops behind clock gates | at least 90% | same | 97.5% | 97.5% |
| SRAM enable without access | none | none | 0 of 717,696 macro edges | 0 of 717,696 macro edges |
| DRC, LVS, antenna | no marker | no marker, and none from the router's checker | clean, 0 router markers | clean, 0 router markers |
| BIST on the final netlist | passes, reports faults | same | pass in four orders, faults reported | pass in four orders, faults reported |
| Scan shift, every chain | shifts | same | nine chains pass | nine chains pass |
| Four-state reset | no control output unknown | same | pass, RTL and netlist | pass, RTL and netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | same | no TopMetal2 in the block | no TopMetal2 in the block |
| Spare cells | at least 1%, within about 150 um | same | 2.9% in 74 clusters, 149.2 um | 2.9% in 74 clusters, 149.2 um |
| Metal-only ECO | SIGNOFF PASS, only touched nets rerouted | same | run 35: SIGNOFF PASS, every own check passes, 0 untouched nets changed | run 37 on run 36: SIGNOFF FAIL, setup -0.069 ns on the trial's new STATUS read path, the other sign-off checks and every own check pass, 0 untouched nets changed (`runs/21_release_1_3.rst`) |
| Die | 52% utilization sets the outline | 2172.00 x 1228.50 um, pins where they are | 2172.00 x 1228.50 um; all 226 signal pins at release 1.1's positions | 2172.00 x 1228.50 um; all 226 signal pins at release 1.1's positions |

Full-load power of release 1.3 is 29.21 mW at the typical corner, 3.92 mW
of it in the macros, which rest on the SRAM's typical-only Liberty model
and are an estimate (release 1.2: 28.93 mW). The cell count (40,787 logic
cells against about 32,000 planned) and utilization are discussed in the
specification, section RTL freeze.

## Release 1.3

Release 1.3 mends two faults of the RTL and changes no feature, register
or pin.

- `pcr_window` counts, in the next value of `wake`, the beat that `pop`
  hands to the lookup stage in the same cycle. Without it, a pair that
  ended short after a source gap let `wake` and `in_idle` fall one cycle
  early, and a pending BIST was granted while that beat was still on its
  way to buffer 0, where the window and the BIST controller then met.
  The unit benches hold the fault in both forms at both engine widths
  (`make -C tb/unit/top bist_short_gap bist_short_idle`, and the window
  bench), and each of those runs fails on release 1.2's RTL.
- `pcr_pkg::latency_of` gives LATENCY for each engine width: 18,960
  cycles at two points, unchanged, and 11,280 at four, where the record
  is ready after 11,231 cycles (`make -C tb/unit/top width4`).
- The base revision moves to 4, so ID reads 0x50435240, since release
  1.3 is a new netlist and layout.
- A wire order stage between the lead and final stages lists the nets
  whose extracted RC network leaves a pin unjoined (`scripts/rc_trees.py`)
  and stores each such net's routed paths with another path first, found
  by trial, so that the extraction's ordering of the wire joins every
  pin; the final stage fails on a split net (`flow/wire_order.py`,
  `runs/23_release_1_3_signoff.rst`).
- The lead stage repairs setup and hold on the extraction of its input,
  after buffering the drivers of failing paths whose slew is over
  0.35 ns, since run 36's final extraction read -0.089 ns where the tune
  stage's estimate had read +0.083 ns (`flow/lead.tcl`,
  `runs/21_release_1_3.rst`).

The width-2 netlist changes with the first fix, so release 1.3 is a new
layout rather than a metal-only change. The metal-only ECO trial
(`make eco-trial`, `tests/cases/eco_trial`) is kept, outside the build and
CI, as the demonstration of the spare cells. Its patch holds base
revision 3, so it runs at `81eabdf` on run 34 (run 35, which passes) and at
`e769750` on run 36 (run 37, which misses setup by 0.069 ns, as the open
items say), and does not apply at base revision 4.

## Release 1.2

Release 1.2 recovers standard-cell power. The breakdown of run 16 put 77%
of the standard-cell power at full load and 99% at idle in the clock
network and the flop clock pins (`doc/power.rst`, Breakdown). The
recovery, specified in `doc/specification.rst`, section Power recovery, is
built as follows.

- Clock trees of `buf_4` leaves, root and balance delays and `buf_8`
  inner levels, with no dummy loads and no nondefault rules
  (`flow/cts.tcl`). On run 16's placement a tree with a `buf_8` root
  lowered the standard-cell power from 40.2 to 28.8 mW at full load and
  from 3.35 to 2.19 mW at idle, with wire estimates from placement
  (`runs/16_clock_tree_power.rst`); the `buf_4` root of run 24 took the
  idle figure of the release 1.2 RTL from 1.21 to 0.72 mW, and the final
  layout of run 34 reads 25.01, 13.14 and 0.83 mW with its SPEF
  (`doc/power.rst`, Release 1.2 after routing).
- A pixel port gate, a bus-domain gate, gates on each bank's write data and
  address (the merged request of every client) and BIST address, and on
  the result records, each enable observed in scan capture.
- A shift-and-subtract bypass of the W0 and W8 twiddles in the complex
  multiplier, whose operand registers then hold, with its sums in
  carry-save form. `make bypass-proof` proves the unit equal to release
  1.1's for every operand.
- Base revision 3 (ID 0x50435230).
- Post-route stages that keep each gate enable's observer on the GATE net
  or below it (trim and tune, after their repairs), and clock buffers on
  the leaves of the earliest clk registers at the bus crossings, which the
  new gates spread over 0.49 ns (tune).
- Every signal pin at release 1.1's position (`constraints/pin_positions.txt`,
  checked by `make pin-check`), and a lead stage after the tune stage that
  sizes the SRAM clock branches on the extraction of the final layout, in
  rounds, until every lead reads within the window (`flow/lead.tcl`,
  `runs/20_release_1_2_lead.rst`).

Downsizing on slack was measured and not taken (0.05 mW for 0.12 ns).
The top-level testbench and its data are frozen for the release, and the
new RTL passes every run of it. Unit benches compare each gated block with
its free-running behaviour in every cycle.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: model tests, cases, unit benches, the bypass proof, `signoff run --only lock,design,bench,coverage,mutants`, flow to placement, `signoff --early`, floorplan and scan rules, placed-database checks (17 minutes on 8 threads on a clean clone of `db01b9c`, beside the ECO trial's own checks) |
| `make signoff` | rebuilds the layout from a clean checkout to GDS, builds and checks the hand-off views, runs the whole sign-off and every own check, among them the router's checker, the power breakdown and the bypass proof's failing copy, the own checks in four groups side by side beside the sign-off command (about three hours on 8 threads from a clean checkout: in run 36 about 2 hours 10 minutes to the GDS, 15 of them in the lead stage, then 4 minutes of views and 39 minutes of sign-off beside the own checks); `SIGNOFF_FLAGS=--release` or `--record` in separate runs |
| `make power-checks`, `make power-breakdown` | gating share, SRAM enables and load power; power of every cell by group, unit and idle source |
| `make eco-trial` | the metal-only ECO trial on the release's final database and its sign-off (`signoff/toyon_pcr_eco.toml`, never with `--record`) |
| `make router-check` | the detailed router's first pass alone on a routed database, markers sorted by kind; it fails on run 16 (148 markers) and is one of the own checks of `make signoff` |
| `make bypass-proof`, `make bypass-proof-bad` | exactness proof of the twiddle bypass (SBY on smtbmc with z3, and an exhaustive sweep), and the same proof failing on a copy with one wrong bit |
| `make views-commit`, `make spare-table SPARE_RUN=N`, `make pin-table SIGNOFF_RUN=N` | renew the committed views and generated tables after a layout change |

Each own check has a companion target that shows it failing on damaged
input (`*-bad`, `views-cases`, `clock-report-cases`). Stages are redone
when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `toyon_pcr.sv` |
| `tb/` | top-level testbench, unit benches, benches of the netlist checks, SRAM fault models |
| `model/` | bit-accurate Python model, its tests and the case generator |
| `tests/cases/` | generated tile pairs and records, the release constants (`release.hex`), planted faults, ECO trial cases |
| `constraints/`, `flow/` | one SDC per mode; synthesis settings, the OpenROAD stages and the ECO stage |
| `scripts/` | own checks, power breakdown, views, tables |
| `views/`, `signoff/` | committed LEF and Liberty views; sign-off configurations, limits, pending items |
| `doc/`, `runs/` | specification, interface, integration notes, power, design review; run table and records |

## Required tools

The project uses the tools of the machine image and installs nothing else:
`signoff` (the project's sign-off command; only SIGNOFF PASS is signed
off), OpenROAD and OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, KLayout with its Python
module (`$PYTHON_EXE`), Verilator 5, Icarus Verilog 13, Python 3 with NumPy
and GNU make.

## Open items

`signoff/pending` is empty. Release 1.3 is signed off at `3961a1c` on run
39. The figures of this README and of the documents are of run 39 unless
another run is named. These are the known misses and weaknesses.

- Hold closes with +0.008 ns at the fast corner in run 39, on `A_DIN[19]`
  of `g_buf[2].g_bank[1]` from its own data register (run 36: +0.024 ns),
  and setup with +0.052 ns at the slow corner from `u_fft.fft_wr_buf[0]`
  to the data register of `g_buf[0].g_bank[3]`. The hold slack also
  bounds the skew that the chip may leave between the two clock ports,
  now 8 ps (`doc/integration.rst`, Clocks).
- The wire order stage mends a fault of the extraction's wire ordering,
  not of the layout: in run 38 one net of 52,733 had its RC network split
  at a Metal2 point where three segments, two vias and a patch meet,
  though LVS and DRC found it connected. Routing the net again gave the
  same paths in the same order. The stage finds an order by trial and
  fails if none joins the net; a net with a port is not handled.
- The tune stage repairs setup on estimates for the nets that it changes,
  and in run 36 they read 0.17 ns better than the extraction on one path
  (+0.083 against -0.089 ns). The lead stage now repairs on the
  extraction instead, with its own slew limit of 0.35 ns for the drivers
  that it buffers, a figure taken from that one path; its repair is still
  judged on estimates for the nets that it changes until the next round
  extracts them, and a layout still short after three rounds is written
  as it stands and fails sign-off.
- The metal-only ECO trial fails sign-off on release 1.3's layout (run
  37): setup -0.069 ns on the trial's new STATUS bit 5, whose change file
  takes the core reset from the `RESET_B` net of `u_result/res_valid`, a
  leaf that run 36's reset tree drives 5.3 ns after the clock. The ECO
  stage judges no timing before it routes; every own check of the trial
  passes. Run 35 passes the same trial on release 1.2's layout.
- The SRAM clock leads are closed by the lead stage's rounds, whose
  sizing is judged on the previous round's wires: in run 34 the routing
  of a larger tree buffer moved one lead by +0.046 ns after its reading,
  and the second round corrected it. A layout still outside 0.905 to
  0.995 ns after three rounds is written as it stands and fails `make
  clock-report`.
- The bank unit's own busy flop (`u_banks.busy_q`) is not in the block
  gate's enable, so after a short pair with no request it can stay high
  for 33 to 106 cycles with the block clock stopped. No output changes,
  and the bank gate runs about two extra edges when the block next wakes.
- Nothing rejects an FFT_POINTS other than 2 or 4, and `latency_of`
  returns 18,960 for any width but four.
- The clock-tree arcs of the Liberty views are timed without on-chip
  variation and without a driver on the clock ports, so the minimum of
  `clk` at slow (2.377 ns in run 39) lies 0.29 ns, the delay of the
  `buf_4` that the functional constraints put on `clk`, before the
  earliest SRAM clock pin of `make clock-report` (2.663 ns). Timed the
  models' way, every arc of the three views equals its clock pin's
  arrival to the picosecond (`doc/integration.rst`, Clocks).
- Release 1.2's first release run (`0d2fd3d`, run 25) left 193 of the 226
  signal pins elsewhere on their edge than release 1.1; runs 34, 36 and 39
  keep all of them in place, so a chip built on that first run's views
  must take the later ones.
- The ECO stage picks a far flop's clock branch buffer by distance: the
  spare `buf_8` nearest the net ahead of the leaf, which then drives the
  rest of the way (403 um in run 30, 251 um in run 35). Its timing is
  judged only afterwards, by the trial's sign-off and `make clock-report`
  (design review P5, fixed by run 30 after runs 26 and 28 failed, and
  shown again by run 35 on release 1.2's layout).
- The twiddle bypass proof cuts the merged multipliers of the two units
  into shared free values, and links the held unit to the unit without
  the hold through the select proof and one changed line; a single proof
  of the whole unit did not end in 20 minutes.
- Three mutant survivors of the release 1.2 draw cannot be told from the
  RTL in any reachable state, and the kills of two others rest on unit
  benches that go beyond the traffic of the design (`runs/17_release_1_2.rst`).
- A missing skid term in the port gate's enable passes the frozen top-level
  bench; only the window unit bench fails on it.
- The frozen top-level bench judges `bist_fail` only while `bist_done` is
  high, and a sequencer that sets `bist_fail` instead of clearing it when a
  BIST request is taken passes every run of it. The BIST bench
  (`tb/bist/bist_tb.sv`) fails on that fault: `bist_fail` must be low
  while `bist_done` is low, and the first STATUS poll of each test must
  read BIST_BUSY without BIST_DONE and BIST_FAIL. It passes on the RTL
  and on the final netlist of run 40, run 39's layout built again
  (`runs/24_bist_bench_final_netlist.rst`). It counts for coverage and
  mutants, but at a release only the top-level bench counts.
- The tune stage's crossing buffers delay the clock of the 56 record
  registers by 0.11 to 0.25 ns so that the bus tree can centre the
  crossings; its own reading
  of the crossings differs from the clock report on the final extraction by
  up to 0.05 ns, and it stops at the best move without failing.
- The trim and tune stages each carry their own copy of the loop that moves
  parity taps onto the pin nets.
- Placed utilization of run 16 is 52.1% with the spares; the floorplan
  check judges the outline's 52% without them (51.2%).
- The ECO stage takes the stored pin access points (`-no_pin_access`); a
  spare pin whose stored point cannot be reached would stop the stage.
- Untaken spares are not tested by scan, and test patterns are not made
  again for an ECO.
- The ECO trial's lock check reads N/A in its copy, and an ECO result gets
  no views or IR map until released. A revision move leaves the old tie on
  an unloaded net.
- The spare cluster centres are fixed numbers from run 15's placement, word
  clusters serve three units only, and a second ECO on one net needs a
  spare buffer, since nets keep one load of room.
- The tune stage judges the `A_DOUT` loads on the trim stage's extraction,
  and the ECO stage's trim buffers move a lead by 0.10 to 0.12 ns, which
  the trim stage corrects by sizing.
- The power grid has Metal5 straps only over the macros.
- `px_valid` now also enters the port gate's enable, and `px_valid` and
  `px_last` pass about five cells to select the next `px_ready` and
  `wake`; the bank gate enables cross the bank multiplexer. Both are the
  specified exceptions to enables from flip-flops.
- The SRAM pin observation skips `A_BIST_DIN`; two faults in one wrapper
  can cancel in its parity. March C- with solid backgrounds misses a
  coupling fault between two bits of a word.
- The re-estimator is 4 to 30% worse than the parabola fit for integer and
  multi-pixel shifts (specification, Accuracy).
- The trim stage buffers SRAM pins over their limits itself, because
  `repair_design` did not (`runs/07_sram_pins_and_signoff.rst`).
- Continuous integration took 17 minutes on a clean clone of `db01b9c`
  beside the ECO trial's own checks, and 18 minutes on `5364b79`, within
  its 20-minute aim, but 23 minutes (1,390 s) on `fe3bacc` beside both the
  release run and the ECO trial, 24 minutes (1,457 s) on `a68f80a` beside
  a layout run, and 20 minutes (1,226 s) alone on `7bec644`. The bypass
  proof adds 2 minutes, the mutants 5 to 6, and the unit benches run three
  side by side (3 minutes).
