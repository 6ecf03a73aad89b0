#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check scan_out."""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "scripts" / "scan_flush_tb.sv"
SRAM_MODEL = PROJECT / "sim" / "fakeregfile_128x64.v"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CHAINS = 16

# Liberty gives no simulation function for the clock gates, so each one used
# gets this latch model under its own name.
ICG_MODEL = """module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def fail(message):
    print(f"scan flush: {message}", file=sys.stderr)
    sys.exit(2)


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        header = re.match(r"chain (\d+) clock (\S+) length (\d+) inversion ([01])$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {
                "clock": header.group(2),
                "length": int(header.group(3)),
                "inversion": int(header.group(4)),
                "flops": [],
            }
        elif current is None:
            fail(f"{path}: flop before the first chain header")
        else:
            chains[current]["flops"].append(line)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def verilog_name(name):
    """The netlist spelling of a database instance name."""
    plain = name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def break_chain(netlist, chains, chain, target):
    flops = chains[chain]["flops"]
    position = len(flops) // 2
    instance = verilog_name(flops[position])
    text = Path(netlist).read_text()
    start = text.find(" " + instance if instance.startswith("\\") else f" {instance} ")
    if start < 0:
        fail(f"flop {flops[position]} of chain {chain} is not in {netlist}")
    end = text.find(");", start)
    body = text[start:end]
    broken, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI()", body)
    if count != 1:
        fail(f"flop {flops[position]} has {count} SI connections")
    Path(target).write_text(text[:start] + broken + text[end:])
    print(f"scan flush: SI of {flops[position]} (chain {chain}, flop {position}) left open")


def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(str(LIBERTY_DIR / f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no TT Liberty for {group} {threshold} in {LIBERTY_DIR}")
            files.append(Path(found[0]))
    return files


def build_cell_models(work):
    models = work / "cells.v"
    if models.exists():
        return models
    plain = []
    for liberty in liberty_files():
        if liberty.suffix == ".gz":
            target = work / "liberty" / liberty.stem
            target.parent.mkdir(exist_ok=True)
            with gzip.open(liberty, "rb") as source, open(target, "wb") as sink:
                shutil.copyfileobj(source, sink)
            plain.append(target)
        else:
            plain.append(liberty)
    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in plain]
    lines.append("delete ICG*")
    lines.append(f"write_verilog -noattr {work / 'cells.tmp.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log")
    (work / "cells.tmp.v").rename(models)
    return models


def cell_types(netlist):
    defined = set()
    used = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    with open(netlist) as source:
        for line in source:
            module = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", line)
            if module:
                defined.add(module.group(1))
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                used.add(match.group(1))
    return used - defined


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{' '.join(command[:2])} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the stitched database")
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--work", required=True, help="folder for models, logs and the simulation")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="leave the SI of the middle flop of CHAIN open")
    parser.add_argument("--pattern-cycles", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    started = time.time()

    netlist = Path(arguments.netlist).resolve()
    if arguments.break_chain is not None:
        broken = work / "broken.v"
        break_chain(netlist, chains, arguments.break_chain, broken)
        netlist = broken

    # cell models
    models = build_cell_models(work)
    available = set(re.findall(r"^module\s+([A-Za-z0-9_]+)", models.read_text(), re.M))
    extra = []
    missing = []
    for cell in sorted(cell_types(netlist)):
        if cell in available:
            continue
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif cell == "fakeregfile_128x64":
            continue
        elif PHYSICAL_ONLY.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    local_models = work / "local_cells.v"
    local_models.write_text("\n".join(extra))
    modelled = time.time()

    # chain lengths and inversions for the bench
    lines = []
    for index in range(CHAINS):
        lines.append(f"length[{index}] = {chains[index]['length']};")
        lines.append(f"inversion[{index}] = {chains[index]['inversion']};")
    (work / "scan_chains.vh").write_text("\n".join(lines) + "\n")

    image = work / "flush.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", "-I", str(work),
         str(BENCH), str(models), str(local_models), str(SRAM_MODEL), str(netlist)],
        work / "compile.log")
    compiled = time.time()

    log = work / "flush.log"
    with open(log, "w") as output:
        result = subprocess.run(["vvp", "-n", str(image),
                                 f"+pattern_cycles={arguments.pattern_cycles}",
                                 f"+seed={arguments.seed}"],
                                stdout=output, stderr=subprocess.STDOUT)
    finished = time.time()

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("SCAN FLUSH"):
            print(line)
    print(f"scan flush: models {modelled - started:.0f} s, compile {compiled - modelled:.0f} s, "
          f"simulation {finished - compiled:.0f} s")
    if result.returncode != 0 or "SCAN FLUSH PASS" not in text or "SCAN FLUSH FAIL" in text:
        sys.exit(1)


if __name__ == "__main__":
    main()
