#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 6
BALANCE = 0.05
MIN_COMPARED = 256

# Liberty leaves the clock gate's function out, so its model is written here.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, timeout):
    with open(log, "w") as output:
        try:
            finished = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if finished.returncode != 0:
        fail(f"{command[0]} exited with {finished.returncode}, see {log}")


def sram_stubs(text):
    # The SRAM outputs read zero: in shift every flip-flop takes its scan input.
    stubs = []
    for module in re.findall(r"module .*?endmodule", text, re.S):
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+);", module, re.M)
        assigns = "".join(f"  assign {name} = '0;\n" for name in outputs)
        stubs.append(module.replace("endmodule", assigns + "endmodule"))
    return "\n".join(stubs) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the mmt netlist.")
    parser.add_argument("netlist", nargs="?", type=Path,
                        default=ROOT / "build/flow/results/ihp-sg13g2/mmt/base/6_final.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # inputs and tools
    netlist = args.netlist.resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_lib = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_libs = [Path(pdk) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_{kind}_256x32_c2_bm_bist_typ_1p20V_25C.lib"
                 for kind in ("1P", "2P")]
    for path in [cell_lib, *sram_libs]:
        if not path.is_file():
            fail(f"no Liberty file {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    text = netlist.read_text()
    flop_count = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    # latches only: the kit's delay cells (sg13g2_dlygate*) share the prefix, and until
    # route17 they were counted here too (557 "latches" on route17: 2 lockups, 555 delay cells)
    lockup_count = len(re.findall(r"^\s*sg13g2_dl(?!ygate)\w+\s", text, re.M))
    if flop_count == 0:
        fail(f"no scan flip-flop in {netlist}")

    # cell models
    start = time.time()
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr cells.v"],
        work / "cells.log", work, 600)
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(map(str, sram_libs))}; write_verilog -noattr -blackboxes srams.v"],
        work / "srams.log", work, 600)
    (work / "srams.v").write_text(sram_stubs((work / "srams.v").read_text()))
    (work / "clock_gate.v").write_text(CLOCK_GATE_MODEL)

    defined = set()
    for name in ("cells.v", "srams.v", "clock_gate.v"):
        defined |= set(re.findall(r"^module\s+(\w+)", (work / name).read_text(), re.M))
    missing = set(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)\w+)\s", text, re.M)) - defined
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")

    # pattern
    # The run is long enough for the longest chain allowed, and compares at least MIN_COMPARED
    # bits past it.
    cycles = int(flop_count / CHAINS * (1 + BALANCE)) + 2 * MIN_COMPARED
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for cycle in range(cycles)] for chain in range(CHAINS)]
    with open(work / "pattern.mem", "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # build and run
    sources = [ROOT / "scripts/scan_shift_tb.sv", work / "cells.v", work / "srams.v", work / "clock_gate.v", netlist]
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
         "--Mdir", "obj", "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
         "-CFLAGS", "-O1", *map(str, sources)],
        work / "verilator.log", work, 3600)
    built = time.time()
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    run([str(work / "obj/scan_shift"), f"+cycles={cycles}", f"+pattern={work / 'pattern.mem'}", f"+result={result}"],
        work / "simulation.log", work, 3600)
    simulated = time.time()
    if not result.is_file():
        fail(f"the simulation wrote no {result}")
    lines = result.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS or set(line) - set("01") for line in lines):
        fail(f"{result} holds {len(lines)} readable cycles of {cycles}")

    # chains
    # A chain's length is the one delay at which scan_out repeats scan_in bit for bit.
    lengths = []
    for chain in range(CHAINS):
        sent = "".join(map(str, pattern[chain]))
        seen = "".join(line[CHAINS - 1 - chain] for line in lines)
        found = [delay for delay in range(1, cycles - MIN_COMPARED + 1) if seen[delay:] == sent[:cycles - delay]]
        if len(found) != 1:
            print(f"chain {chain}: scan_out does not repeat scan_in at any delay up to {cycles - MIN_COMPARED} cycles")
            lengths.append(None)
        else:
            print(f"chain {chain}: {found[0]} flip-flops, {cycles - found[0]} bits compared")
            lengths.append(found[0])
    print(f"netlist: {flop_count} scan flip-flops, {lockup_count} latches")
    print(f"time: models and build {built - start:.0f} s, shift of {cycles} cycles {simulated - built:.0f} s")

    errors = []
    if None in lengths:
        broken = [str(chain) for chain, length in enumerate(lengths) if length is None]
        errors.append(f"chain {', '.join(broken)} does not shift its data")
    else:
        if sum(lengths) != flop_count:
            errors.append(f"the chains hold {sum(lengths)} flip-flops, the netlist {flop_count}")
        mean = flop_count / CHAINS
        if max(abs(length - mean) for length in lengths) > BALANCE * mean:
            errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ from {mean:.0f} by more than {BALANCE:.0%}")
    if errors:
        fail("; ".join(errors))
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
