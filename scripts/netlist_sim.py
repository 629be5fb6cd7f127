# =============================================================================
# netlist_sim.py    cell models, probe and load window for netlist runs
# =============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BENCH_TOP = "toyon_pcr_tb"
DUT = f"{BENCH_TOP}.dut"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Verilator ignores specify blocks, so the delayed_* copies that $setuphold
# would drive stay undriven and no flop ever clocks. Each copy is tied to its
# pin instead, which is exact for a simulation without delays.
def write_cells(output):
    text = CELLS.read_text()
    modules = []
    for chunk in re.split(r"(?=^module\s)", text, flags=re.M):
        if chunk.startswith("module"):
            chunk = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", chunk, flags=re.S | re.M)
            pins = sorted(set(re.findall(r"\bdelayed_(\w+)", chunk)))
            ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
            chunk = re.sub(r"^endmodule", ties + "endmodule", chunk, count=1, flags=re.M)
        modules.append(chunk)
    Path(output).write_text("".join(modules))


# -----------------------------------------------------------------------------
# Probe
# -----------------------------------------------------------------------------

def macro_names(netlist):
    pattern = re.compile(rf"^\s*{SRAM}\s+(\\\S+|\w+)\s", re.M)
    return [name.lstrip("\\") for name in pattern.findall(Path(netlist).read_text())]


def reference(instance, pin):
    return f"{DUT}.\\{instance} .{pin}"


def input_bits(netlist):
    bits = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", Path(netlist).read_text(), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(bit) for bit in width.strip("[]").split(":"))
                bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
    return bits


PROBE_HEAD = """\
// =============================================================================
// netlist_probe.sv    load window, activity and SRAM enable counts
// =============================================================================

`timescale 1ns/1ps

module netlist_probe;

  real   window_start_ns = -1.0;
  real   window_end_ns   = -1.0;
  bit    in_window       = 1'b0;
  string saif_file       = "";

  // ===========================================================================
  // SRAM enables at each macro clock edge
  // ===========================================================================

  localparam int MACROS = {count};

  longint edges       [MACROS];
  longint reads       [MACROS];
  longint writes      [MACROS];
  longint idle        [MACROS];
  longint bist_edges  [MACROS];
  longint bist_access [MACROS];
  longint bist_idle   [MACROS];
  string  names       [MACROS];

  initial begin
    for (int index = 0; index < MACROS; index++) begin
      edges[index]       = 0;
      reads[index]       = 0;
      writes[index]      = 0;
      idle[index]        = 0;
      bist_edges[index]  = 0;
      bist_access[index] = 0;
      bist_idle[index]   = 0;
    end
  end
"""

PROBE_MACRO = """
  initial names[{index}] = "{name}";

  always @(posedge {clock})
    if (in_window) begin
      edges[{index}]  = edges[{index}] + 1;
      reads[{index}]  = reads[{index}] + ({men} && {ren});
      writes[{index}] = writes[{index}] + ({men} && {wen});
      idle[{index}]   = idle[{index}] + ({men} && !{ren} && !{wen});
    end

  always @(posedge {bist_clock})
    if (in_window) begin
      bist_edges[{index}]  = bist_edges[{index}] + 1;
      bist_access[{index}] = bist_access[{index}] + ({bist_men} && ({bist_ren} || {bist_wen}));
      bist_idle[{index}]   = bist_idle[{index}] + ({bist_men} && !{bist_ren} && !{bist_wen});
    end
"""

# Verilator 5.046 loses the bench clock's falling edges in its trace, because
# no trace activity is flagged after the last delay of the clock loop. The
# probe therefore measures every input port itself, and the power script uses
# these figures for the pins on the port nets.
PROBE_PORTS = """
  // ===========================================================================
  // Input port activity
  // ===========================================================================

  localparam int PORTS = {count};

  longint  port_toggles [PORTS];
  realtime port_high    [PORTS];
  realtime port_since   [PORTS];
  string   port_names   [PORTS];

  initial begin
    for (int index = 0; index < PORTS; index++) begin
      port_toggles[index] = 0;
      port_high[index]    = 0.0;
      port_since[index]   = 0.0;
    end
  end
"""

PROBE_PORT = """
  initial port_names[{index}] = "{name}";

  always @({signal})
    if (in_window) begin
      port_toggles[{index}] = port_toggles[{index}] + 1;
      if ({signal})
        port_since[{index}] = $realtime;
      else
        port_high[{index}] = port_high[{index}] + ($realtime - port_since[{index}]);
    end
"""

PROBE_TAIL = """
  // ===========================================================================
  // Window
  // ===========================================================================

  task automatic open_ports();
{open_ports}
  endtask

  task automatic close_ports();
{close_ports}
  endtask

  // The run ends at the window's end, because the SAIF writer keeps counting
  // until the file is closed and ignores $dumpoff.
  initial begin
    if ($value$plusargs("window_start_ns=%f", window_start_ns) &&
        $value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_start_ns);
      open_ports();
      in_window = 1'b1;
      if ($value$plusargs("saif=%s", saif_file)) begin
        $dumpfile(saif_file);
        $dumpvars(0, {dut});
      end
      $display("PROBE window_start_ns %0.3f", $realtime);
      #(window_end_ns - window_start_ns);
      in_window = 1'b0;
      close_ports();
      $display("PROBE window_end_ns %0.3f", $realtime);
      for (int index = 0; index < MACROS; index++)
        $display("PROBE sram %s edges %0d read %0d write %0d idle %0d bist_edges %0d bist_access %0d bist_idle %0d",
                 names[index], edges[index], reads[index], writes[index], idle[index],
                 bist_edges[index], bist_access[index], bist_idle[index]);
      for (int index = 0; index < PORTS; index++)
        $display("PROBE port %s toggles %0d high_ns %0.3f", port_names[index], port_toggles[index], port_high[index]);
      $display("PROBE done");
      $finish;
    end
  end

endmodule

bind {bench} netlist_probe probe ();
"""


def write_probe(netlist, output):
    macros = macro_names(netlist)
    if not macros:
        fail(f"no {SRAM} instance in {netlist}")
    text = [PROBE_HEAD.format(count=len(macros))]
    for index, name in enumerate(macros):
        pins = {pin[2:].lower(): reference(name, pin) for pin in
                ["A_MEN", "A_REN", "A_WEN", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN"]}
        text.append(PROBE_MACRO.format(index=index, name=name,
                                       clock=reference(name, "A_CLK"),
                                       bist_clock=reference(name, "A_BIST_CLK"), **pins))
    ports = input_bits(netlist)
    text.append(PROBE_PORTS.format(count=len(ports)))
    signals = [f"{DUT}.{bit}" for bit in ports]
    for index, (name, signal) in enumerate(zip(ports, signals)):
        text.append(PROBE_PORT.format(index=index, name=name, signal=signal))
    open_ports = "\n".join(f"    if ({signal}) port_since[{index}] = $realtime;"
                            for index, signal in enumerate(signals))
    close_ports = "\n".join(f"    if ({signal}) port_high[{index}] = port_high[{index}] + ($realtime - port_since[{index}]);"
                             for index, signal in enumerate(signals))
    tail = PROBE_TAIL.replace("{open_ports}", open_ports).replace("{close_ports}", close_ports)
    text.append(tail.replace("{dut}", DUT).replace("{bench}", BENCH_TOP))
    Path(output).write_text("".join(text))
    print(f"probe on {len(macros)} macros and {len(ports)} input port bits")


# -----------------------------------------------------------------------------
# Bench plusargs and load window
# -----------------------------------------------------------------------------

def plusargs(test):
    design = json.loads(Path("design.json").read_text())
    for entry in design["bench"]["plusargs"]:
        if entry.split()[0] == f"+test={test}":
            period = design["clocks"][0]["period_ns"]
            return f"{entry} +period_ns={period}"
    fail(f"no bench run +test={test} in design.json")


def window(log):
    text = Path(log).read_text()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{log}: no BENCH PASS")
    if re.search(r"^BENCH FAIL|^ERROR |%Error|Assertion failed", text, re.M):
        fail(f"{log}: the bench reports an error")
    # The load runs print their window as bench figures, the BIST run as
    # WINDOW lines, which the sign-off record does not read.
    start = re.findall(r"^(?:FIGURE|WINDOW) load_start_ns ([\d.]+)", text, re.M)
    end = re.findall(r"^(?:FIGURE|WINDOW) load_end_ns ([\d.]+)", text, re.M)
    if len(start) != 1 or len(end) != 1:
        fail(f"{log}: expected one load_start_ns and one load_end_ns")
    if float(end[0]) <= float(start[0]):
        fail(f"{log}: empty load window")
    return f"+window_start_ns={start[0]} +window_end_ns={end[0]}"


# -----------------------------------------------------------------------------
# Faulty netlist copies
# -----------------------------------------------------------------------------

GATE_CELL = re.compile(r"^(\s*)sg13g2_s?lgcp_1\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)


def connection(pins, pin):
    match = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", pins)
    if not match:
        fail(f"no {pin} connection in '{pins.strip()}'")
    return match.group(1)


# A spare gate drives nothing and stays as it is.
def ungate(match):
    indent, name, pins = match.groups()
    if not re.search(r"\.GCLK\s*\(\s*\S", pins):
        return match.group(0)
    return f"{indent}sg13g2_buf_1 {name} (.A({connection(pins, 'CLK')} ), .X({connection(pins, 'GCLK')} ));"


# Every clock gate becomes a buffer, so no flip-flop is behind a gate.
def write_ungated(netlist, output):
    text = GATE_CELL.sub(ungate, Path(netlist).read_text())
    count = len(re.findall(r"sg13g2_buf_1 \S+ \(\.A\([^()]*\), \.X\(", text))
    if count == 0:
        fail(f"no clock gate in {netlist}")
    Path(output).write_text(text)
    print(f"{count} clock gates replaced by buffers")


# The first macro's A_MEN is tied high, so it is enabled on every clock edge.
def write_enable_high(netlist, output):
    text = Path(netlist).read_text()
    macro = re.search(rf"^\s*{SRAM}\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M)
    if not macro:
        fail(f"no {SRAM} instance in {netlist}")
    name = macro.group(1).lstrip("\\")
    pins = re.sub(r"\.A_MEN\s*\([^()]*\)", ".A_MEN(1'b1)", macro.group(2), count=1)
    Path(output).write_text(text[:macro.start(2)] + pins + text[macro.end(2):])
    print(f"A_MEN of {name} tied high")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("cells")
command.add_argument("output")
command = commands.add_parser("probe")
command.add_argument("netlist")
command.add_argument("output")
command = commands.add_parser("plusargs")
command.add_argument("test")
command = commands.add_parser("window")
command.add_argument("log")
for name in ("ungated", "enable-high"):
    command = commands.add_parser(name)
    command.add_argument("netlist")
    command.add_argument("output")
arguments = parser.parse_args()

if arguments.command == "cells":
    write_cells(arguments.output)
elif arguments.command == "probe":
    write_probe(arguments.netlist, arguments.output)
elif arguments.command == "plusargs":
    print(plusargs(arguments.test))
elif arguments.command == "window":
    print(window(arguments.log))
elif arguments.command == "ungated":
    write_ungated(arguments.netlist, arguments.output)
else:
    write_enable_high(arguments.netlist, arguments.output)
