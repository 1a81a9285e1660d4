# ============================================================================
# gate_models.py  Kit cell models and macro stubs for netlist simulation
# ============================================================================

import glob
import gzip
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64"]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def cell_models(path, delayed):
    """Write the kit's RVT models, renamed for every Vt, to path.

    The kit ships RVT models only, and the netlist also holds LVT and SLVT
    cells. With delayed, flop outputs change 50 ps after the clock, because
    in Icarus a flop behind a deeper clock buffer of a zero-delay netlist
    would otherwise see its neighbour's new value. Verilator orders derived
    clocks itself and runs far slower with delays, so it takes them without.
    """
    files = sorted(name for name in os.listdir(STDCELL) if re.match(r"asap7sc7p5t_\w+\.v$", name))
    if not files:
        fail(f"no cell models in {STDCELL}")
    primitives = []
    modules = []
    for name in files:
        with open(os.path.join(STDCELL, name)) as source:
            text = source.read()
        primitives += re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M)
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        if delayed:
            text = re.sub(r"\bbuf \((QN?), (int_fwire_I?QN?)\);", r"buf #0.05 (\1, \2);", text)
        modules.append(text)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives) + "\n")
        for vt in ["R", "L", "SL"]:
            for text in modules:
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n")


def liberty_models(path, work):
    """Write zero-delay models of every cell, from the slow Liberty, to path.

    Yosys turns each cell's function and flip-flop group into a model. It
    leaves out the clock gates, whose latch comes from a state table, so
    they get the latch written here. Verilator, which does not take the
    kit's user-defined primitives, runs from these.
    """
    libraries = []
    for vt in ["L", "R", "SL"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt}VT slow Liberty in {PLATFORM}")
            libraries.append(found[0])
    plain = []
    gates = []
    for number, library in enumerate(libraries):
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source:
            text = source.read()
        gates += re.findall(r"cell \(\s*(ICG\w+)\s*\)", text)
        plain.append(os.path.join(work, f"library_{number}.lib"))
        with open(plain[-1], "w") as out:
            out.write(text)
    script = "".join(f"read_liberty -ignore_miss_func {name}\n" for name in plain)
    script += f"write_verilog -noattr {path}.cells\n"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode or not os.path.exists(f"{path}.cells"):
        fail("yosys could not model the Liberty cells:\n" + (result.stdout + result.stderr)[-3000:])
    if not gates:
        fail("no clock gate cells in the Liberty files")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        with open(f"{path}.cells") as cells:
            out.write(cells.read())
        for gate in sorted(set(gates)):
            out.write(f"""
module {gate} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")


def macro_stubs(path):
    """Write port-only models of the SRAM macros, from their LEF, to path."""
    with open(path, "w") as out:
        for macro in MACROS:
            lef = os.path.join(PLATFORM, "lef", f"{macro}.lef")
            if not os.path.exists(lef):
                fail(f"no LEF for {macro}")
            pins = {}
            name = None
            with open(lef) as source:
                for line in source:
                    words = line.split()
                    if words[:1] == ["PIN"]:
                        name = words[1]
                    elif words[:1] == ["DIRECTION"] and name:
                        base, _, index = name.partition("[")
                        width = int(index.rstrip("]")) + 1 if index else 1
                        direction = words[1].lower()
                        if base in pins:
                            width = max(width, pins[base][1])
                        pins[base] = (direction, width)
                        name = None
            ports = []
            for base, (direction, width) in sorted(pins.items()):
                if base in ("VDD", "VSS"):
                    continue
                vector = f"[{width - 1}:0] " if width > 1 else ""
                ports.append(f"  {direction} {vector}{base}")
            outputs = [base for base, (direction, _) in pins.items() if direction == "output"]
            out.write(f"module {macro} (\n" + ",\n".join(ports) + "\n);\n")
            for base in outputs:
                out.write(f"  assign {base} = '0;\n")
            out.write("endmodule\n\n")


def top_ports(netlist, top="ciip_eval"):
    """Ports of the top module as {name: (direction, width)}."""
    with open(netlist) as source:
        text = source.read()
    match = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                            match.group(1), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    if not ports:
        fail(f"no ports found in {netlist}")
    return ports
