#!/usr/bin/env python3
# Four-state simulation of the top RTL
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import Library, require_file, require_tool, write_cell_models
from scan_shift import ScanError as SimulationError

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/four_state/tincal_rdu_four_state_tb.sv"
MACRO_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv"]

# Control outputs of tincal_rdu, from the port tables of the interface
# document: handshakes, credit and bus response. They must be 0 or 1 in
# every cycle after both resets are released.
CONTROL_OUTPUTS = ["ing_ready", "ing_credit", "res_valid", "ahb_hreadyout", "ahb_hresp"]

# Outputs that carry meaning only while their qualifier is 1
QUALIFIED_OUTPUTS = {
    "res_last": "res_valid",
    "res_index": "res_valid",
    "ahb_hrdata": "read_phase",
}

# Least traffic for a run to count: ingress beats, result beats, last beats,
# AHB reads and AHB writes, and no watchdog time-out
LEAST_TRAFFIC = {"beats": 27, "results": 128, "lasts": 1, "ahb_reads": 7, "ahb_writes": 2}

# The register that the bad-input run leaves without reset
BREAK_FILE = "rdu_ingress.sv"
BREAK_LINE = "      waiting    <= 10'd0;"
BREAK_DEFINE = "LEAVE_WAITING_UNRESET"
START_TIME = time.monotonic()


def say(message):
    print(f"[four state {time.monotonic() - START_TIME:6.1f} s] {message}", flush=True)


# Copy the RTL and guard one reset assignment with a define
def broken_rtl(sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        copy = folder / source.name
        text = source.read_text()
        if source.name == BREAK_FILE:
            if text.count(BREAK_LINE + "\n") != 1:
                raise SimulationError(f"cannot find the reset of 'waiting' in {source}")
            text = text.replace(BREAK_LINE + "\n", f"`ifndef {BREAK_DEFINE}\n{BREAK_LINE}\n`endif\n")
            say(f"break: {copy} leaves 'waiting' without reset under `define {BREAK_DEFINE}")
        copy.write_text(text)
        copies.append(copy)
    return copies


def run_logged(command, log_path, label):
    say(f"{label}: {' '.join(str(part) for part in command)}")
    with log_path.open("w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("four state:"):
                say(line.strip())
        process.wait()
    if process.returncode != 0:
        tail = log_path.read_text().splitlines()[-15:]
        raise SimulationError(f"{label} failed with exit {process.returncode}, log {log_path}:\n  " + "\n  ".join(tail))


# Check every sample taken after the release of both resets
def check_trace(path):
    checked = {"core": 0, "fab": 0}
    bad = []
    for line in require_file(path, "output trace").read_text().splitlines():
        domain, when, *fields = line.split()
        values = dict(field.split("=", 1) for field in fields)
        if values.get("released") != "1":
            continue
        checked[domain] += 1
        for name, value in values.items():
            if name in CONTROL_OUTPUTS or (name in QUALIFIED_OUTPUTS and values[QUALIFIED_OUTPUTS[name]] == "1"):
                if re.search(r"[xXzZ]", value):
                    bad.append((float(when), name, value))
    return checked, bad


def main():
    parser = argparse.ArgumentParser(description="Run the top RTL in four states and look for X or Z on its control "
                                                 "outputs after reset")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--break", dest="break_mode", choices=["", "0", "1"], default="")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, such as an ECO's patched copy")
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    status = run(options, out)
    say("FOUR STATE PASS" if status == 0 else "FOUR STATE FAIL")
    return status


def run(options, out):
    iverilog = require_tool("iverilog")
    vvp = require_tool("vvp")
    rtl_folder = Path(options.rtl)
    package = require_file(rtl_folder / "rdu_pkg.sv", "RTL package")
    rtl = [package] + sorted(path for path in rtl_folder.glob("*.sv") if path != package)
    bench = require_file(ROOT / BENCH, "testbench")
    macros = [require_file(ROOT / name, "macro model") for name in MACRO_MODELS]

    # The clock gate wrapper instances the kit's ICG, so the kit models come along
    models = out / "cells.v"
    write_cell_models(Path(options.platform) / "verilog" / "stdcell", models, "0", Library(), say)

    defines = []
    if options.break_mode == "1":
        rtl = broken_rtl(rtl, out / "rtl")
        defines = [f"-D{BREAK_DEFINE}"]
    say(f"RTL: {len(rtl)} files from {rtl[0].parent}")
    say(f"checked outputs: {', '.join(CONTROL_OUTPUTS)}, and "
        + ", ".join(f"{name} while {qualifier}" for name, qualifier in QUALIFIED_OUTPUTS.items()))

    timescale = out / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    image = out / "sim.vvp"
    started = time.monotonic()
    run_logged([iverilog, "-g2012", *defines, "-o", image, "-s", Path(BENCH).stem, timescale, *rtl, *macros, models,
                bench],
               out / "compile.log", "compile")
    notes = [line for line in (out / "compile.log").read_text().splitlines()
             if "sorry: constant selects" not in line and "sorry: ifnone" not in line and line.strip()]
    say(f"compile: done in {time.monotonic() - started:.0f} s, {len(notes)} other messages")
    for line in notes[:10]:
        say(f"compile: {line}")

    trace = out / "outputs.txt"
    started = time.monotonic()
    run_logged([vvp, "-n", image, f"+trace={trace}"], out / "simulate.log", "simulate")
    say(f"simulate: done in {time.monotonic() - started:.0f} s")

    failures = []
    summary = re.search(r"four state: traffic (.*?) cycles=(\d+)", (out / "simulate.log").read_text())
    if summary is None:
        raise SimulationError("the testbench wrote no traffic summary")
    traffic = dict((name, int(value)) for name, value in re.findall(r"(\w+)=(\d+)", summary.group(1)))
    for name, least in LEAST_TRAFFIC.items():
        if traffic.get(name, 0) < least:
            failures.append(f"traffic: {name} {traffic.get(name, 0)}, fewer than {least}")
    if traffic.get("timeout") != 0:
        failures.append("traffic: the testbench watchdog expired")

    checked, bad = check_trace(trace)
    if checked["core"] == 0 or checked["fab"] == 0:
        failures.append("no samples after the release of the resets")
    first = {}
    counts = {}
    for when, name, value in bad:
        first.setdefault(name, (when, value))
        counts[name] = counts.get(name, 0) + 1
    for name, (when, value) in first.items():
        failures.append(f"{name} has X or Z in {counts[name]} samples, first {value} at {when:.0f} ps")

    lines = ["Four-state simulation of the tincal_rdu RTL" + (f" with {BREAK_DEFINE}" if defines else ""),
             f"traffic after reset: {summary.group(1)}, {summary.group(2)} core_clk cycles",
             f"samples after reset: {checked['core']} core_clk, {checked['fab']} fab_clk", "",
             f"{'output':<14}  {'checked':<22}  result"]
    for name in CONTROL_OUTPUTS + list(QUALIFIED_OUTPUTS):
        when = "every cycle" if name in CONTROL_OUTPUTS else f"while {QUALIFIED_OUTPUTS[name]}"
        result = f"X/Z from {first[name][0]:.0f} ps" if name in first else "known"
        lines.append(f"{name:<14}  {when:<22}  {result}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["no X or Z on a checked output after reset"]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimulationError as error:
        say(f"error: {error}")
        say("FOUR STATE FAIL")
        sys.exit(2)
