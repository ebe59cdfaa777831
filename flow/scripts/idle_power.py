# ------------------------------------------------------------------
# idle_power.py
# Idle over full-load standard-cell power, gate level
# ------------------------------------------------------------------
#
# python3 idle_power.py run WORK TOP_NETLIST PARTITION_NETLIST [TOP_SPEF PARTITION_SPEF]
# python3 idle_power.py judge WORK LOAD_VCD IDLE_VCD
# judge reads the netlists and parasitics that run left in WORK.

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIMIT_PCT         = 15.0
ANNOTATED_MIN_PCT = 95.0
CORNER            = "tt_025C_1v80"
PARTITIONS        = ("u_chan0", "u_chan1")
CLOCKS            = ("clk", "apb_pclk")
SRAM              = "sky130_sram_2kbyte_1rw1r_32x512_8"

ROOT     = Path(__file__).resolve().parents[2]
KIT      = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref"
CELL_LIB = KIT / f"sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{CORNER}.lib"
SRAM_LIB = KIT / f"sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib"

# Liberty's latches are left out by read_liberty, so the clock gates get
# their model here
CLOCK_GATE = """
module sky130_fd_sc_hd__sdlclkp_{size} (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The bench is not traced, and a scope instantiated in an untraced file
# loses its own trace, so the netlist is traced one level down, under a
# shell module of the same ports
TRACE_CONFIG = """`verilator_config
tracing_off -file "*/tb/*"
no_inline -module "dpm_netlist"
"""


def fail(message):
    print(f"idle_power: {message}")
    print("IDLE POWER FAIL")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        fail(f"{command[0]} exited with {status}; see {log}")
    return open(log).read()


# ------------------------------------------------------------------
# Cell models and netlists
# ------------------------------------------------------------------

def cell_models(work):
    raw = work / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {raw}"],
        work / "models.log")
    sizes = re.findall(r"^\s*cell\s*\(\s*\"?sky130_fd_sc_hd__sdlclkp_(\d+)", CELL_LIB.read_text(), re.M)
    if not sizes:
        fail(f"no clock gate in {CELL_LIB}")
    text = raw.read_text() + "".join(CLOCK_GATE.format(size=size) for size in sizes)
    modules = re.findall(r"^(module (\S+?)\s*\(.*?^endmodule\n)", text, re.S | re.M)
    return {name: body for body, name in modules}


def strip_physical(text, known):
    # Taps have neither Liberty nor pins; decaps and fill keep their empty models
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$")
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not (pattern.match(line) and pattern.match(line).group(1) not in known)]
    return "".join(kept), len(lines) - len(kept)


def plain_names(text):
    # read_vcd splits a path at every slash, so escaped flat names such as
    # \u_host/g_lane[1].u_lane/_2217_ never match. Both tools get plain names.
    escaped = set(re.findall(r"\\(\S+)(?=\s)", text))
    words = set(re.findall(r"[A-Za-z_][\w$]*", re.sub(r"\\\S+", " ", text)))
    mapping = {name: re.sub(r"\W", "_", name) for name in escaped}
    if len(set(mapping.values())) != len(mapping) or set(mapping.values()) & words:
        fail("escaped names do not map onto distinct plain names")
    return mapping


def rename_netlist(text, mapping):
    return re.sub(r"\\(\S+)(?=\s)", lambda found: mapping[found.group(1)], text)


def rename_spef(source, target, mapping):
    # Names stand only in the name map, escaped with backslashes; a bit of
    # an escaped bus keeps its index
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if in_map and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                plain = re.sub(r"\\(.)", r"\1", name.strip())
                base, bit = re.match(r"(.*?)((?:\[\d+\])?)$", plain).groups()
                if plain in mapping:
                    line = f"{index} {mapping[plain]}\n"
                elif bit and base in mapping:
                    line = f"{index} {mapping[base]}{bit}\n"
            elif "\\" in line and not in_map:
                fail(f"{source} has an escaped name outside its name map: {line.strip()}")
            out.write(line)


def shell(top):
    # The bench's dut becomes this shell, and the netlist sits below it as
    # dpm_netlist. Inputs other than the clocks reach the netlist 1 ps late:
    # a traced net that a forked bench task drives directly trips an
    # internal error of Verilator 5.046 (V3Localize), and the delay gives
    # the netlist its own copy. Delayed clocks would race the data.
    ports = re.search(r"^module dpm\s*(\(.*?\));", top, re.S | re.M)
    declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", top, re.M)
    if not ports or not declarations:
        fail("the top netlist has no module dpm with ports")
    lines = [f"module dpm {ports.group(1)};"]
    connections = []
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width} {name};")
        if direction == "input" and name not in CLOCKS:
            lines.append(f"  wire {width} {name}_late;")
            lines.append(f"  assign #0.001 {name}_late = {name};")
            connections.append(f".{name}({name}_late)")
        else:
            connections.append(f".{name}({name})")
    lines.append(f"  dpm_netlist netlist ({', '.join(connections)});")
    lines.append("endmodule")
    netlist = re.sub(r"^module dpm\b", "module dpm_netlist", top, count=1, flags=re.M)
    return "\n".join(lines) + "\n", netlist


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def build(work):
    (work / "trace.vlt").write_text(TRACE_CONFIG)
    # Unoptimized C++ builds in minutes rather than an hour, and the run is short either way.
    # Names with a leading underscore are not traced: a few dozen cells go
    # unannotated, and the models' own nets stay out of a dump half the size.
    optimize = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--prefix", "Vpower", "--Mdir", "obj", "-o", "power",
               "-j", "1", "--build-jobs", "1", "-MAKEFLAGS", optimize,
               "trace.vlt", "cells.v", "shell.v", "top_netlist.v", "partition.v",
               str(ROOT / "tb/sram_model.sv"), str(ROOT / "tb/dpm_tb.sv"), str(ROOT / "flow/scripts/power_window.sv")]
    run(command, work / "build.log", cwd=work)


def simulate(work, name, plusargs):
    log = run([str(work / "obj/power"), "+test=workload", *plusargs], work / f"{name}.log", cwd=work)
    return dict((key, float(value)) for key, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)), log


# ------------------------------------------------------------------
# Power of one window
# ------------------------------------------------------------------

def window_power(work, name, vcd):
    spef = [str(work / "top.spef"), str(work / "partition.spef")]
    environment = {"POWER_LIBS": f"{CELL_LIB} {SRAM_LIB}",
                   "POWER_NETLISTS": f"{work / 'partition.v'} {work / 'top.v'}",
                   "POWER_SPEF": " ".join(spef) if all(map(os.path.exists, spef)) else "",
                   "POWER_PARTITIONS": " ".join(PARTITIONS),
                   "POWER_SDC": str(ROOT / "constraints/dpm.sdc"),
                   "POWER_SCOPE": "dpm_tb/dut/netlist",
                   "POWER_VCD": str(vcd),
                   "POWER_SRAM": SRAM,
                   "DPM_MODE": "func"}
    os.environ.update(environment)
    log = run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/scripts/idle_power.tcl")],
              work / f"{name}_power.log")
    values = dict((key, float(value)) for key, value in re.findall(r"^POWER (\w+) (\S+)$", log, re.M))
    values.update((key, float(value)) for key, value in re.findall(r"^(vcd|unannotated) +(\d+)$", log, re.M))
    if set(values) != {"vcd", "unannotated", "total_w", "sram_w", "srams"} or values["srams"] == 0:
        fail(f"the power report of {name} is incomplete; see {work / f'{name}_power.log'}")
    pins = values["vcd"] + values["unannotated"]
    annotated = 100.0 * values["vcd"] / pins
    cells = values["total_w"] - values["sram_w"]
    print(f"{name:5} window: standard cells {1e3 * cells:.3f} mW (SRAM {1e3 * values['sram_w']:.3f} mW apart), "
          f"{annotated:.1f}% of {pins:.0f} pins annotated from {vcd.name}")
    return cells, annotated, bool(environment["POWER_SPEF"])


def judge(work, load_vcd, idle_vcd):
    for vcd in (load_vcd, idle_vcd):
        if not vcd.exists() or vcd.stat().st_size == 0:
            fail(f"{vcd} is missing or empty")
    load, load_annotated, extracted = window_power(work, "load", load_vcd)
    idle, idle_annotated, _ = window_power(work, "idle", idle_vcd)
    if load <= 0:
        fail(f"full-load power is {load} W")
    ratio = 100.0 * idle / load
    annotated = min(load_annotated, idle_annotated)
    print(f"corner {CORNER}, {'extracted parasitics' if extracted else 'no parasitics (Liberty wire load)'}")
    print(f"FIGURE full_load_power_mw {1e3 * load:.3f}")
    print(f"FIGURE idle_power_mw {1e3 * idle:.3f}")
    print(f"FIGURE annotated_pct {annotated:.1f}")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    passed = ratio <= LIMIT_PCT and annotated >= ANNOTATED_MIN_PCT
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}: idle {ratio:.2f}% of full load (at most {LIMIT_PCT}%), "
          f"{annotated:.1f}% of pins annotated (at least {ANNOTATED_MIN_PCT}%)")
    sys.exit(0 if passed else 1)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "run":
        work = Path(sys.argv[2]).resolve()
        netlists = [Path(path) for path in sys.argv[3:5]]
        spef = [Path(path) for path in sys.argv[5:7]]
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(Path(sys.argv[2]).resolve(), Path(sys.argv[3]).resolve(), Path(sys.argv[4]).resolve())
    else:
        fail("usage: idle_power.py run WORK TOP_NETLIST PARTITION_NETLIST [TOP_SPEF PARTITION_SPEF]"
             " | judge WORK LOAD_VCD IDLE_VCD")
    for path in netlists + spef:
        if not path.exists():
            fail(f"{path} is missing")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    models = cell_models(work)
    texts = []
    for source in netlists:
        text, removed = strip_physical(source.read_text(), models)
        print(f"{source.name}: {removed} physical-only instances without a model left out")
        texts.append(text)
    mappings = [plain_names(text) for text in texts]
    top, partition = (rename_netlist(text, mapping) for text, mapping in zip(texts, mappings))
    (work / "top.v").write_text(top)
    (work / "partition.v").write_text(partition)
    for source, target, mapping in zip(spef, ("top.spef", "partition.spef"), mappings):
        rename_spef(source, work / target, mapping)

    # Simulation views: the cells in use, and the top below its shell
    used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", top + partition, re.M))
    (work / "cells.v").write_text("".join(models[name] for name in sorted(used & set(models))))
    shell_text, netlist_text = shell(top)
    (work / "shell.v").write_text(shell_text)
    (work / "top_netlist.v").write_text(netlist_text)
    build(work)

    # Whole run first: the bench must pass, and it gives the windows
    figures, log = simulate(work, "workload", [])
    if "BENCH PASS" not in log:
        fail(f"the workload run does not pass on the netlist; see {work / 'workload.log'}")
    windows = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
    for name, (start, end) in windows.items():
        if start not in figures or end not in figures or figures[end] <= figures[start]:
            fail(f"the bench printed no {name} window")
        print(f"{name:5} window: {figures[start]:.1f} to {figures[end]:.1f} ns")
        simulate(work, name, [f"+window_from_ns={figures[start]}", f"+window_to_ns={figures[end]}",
                              f"+window_vcd={work / (name + '.vcd')}"])
    judge(work, work / "load.vcd", work / "idle.vcd")


main()
