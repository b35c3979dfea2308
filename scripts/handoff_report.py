# Hand-off README and read-back report

import argparse
import datetime
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
VIEW_CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}


def views(level):
    names = [f"{level}.gds", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}.v"]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    names += [f"{level}.pins.txt", f"{level}.pins.rst"]
    return names


def describe(level, name):
    if name.endswith(".gds"):
        return "layout, the routed database's GDS"
    if name.endswith(".lef"):
        return "abstract: outline, pins, supply pins, obstructions"
    if name.endswith(".lib"):
        corner = name[-6:-4]
        return f"timing model at {corner}, functional mode (estimate, see below)"
    if name.endswith(".v"):
        if level == "tincal_rdu":
            return "final netlist, partitions and buffer macros as cells"
        return "final netlist, bank macros as cells"
    if name.endswith(".spef"):
        return f"parasitics under the {name[-7:-5]} corner's name (one extraction)"
    if name.endswith(".sdc"):
        return f"{name.split('.')[-2]} mode constraints as committed"
    if name.endswith(".pins.txt"):
        return "pin map, one line a pin shape"
    if name.endswith(".pins.rst"):
        return "pins by bus, edge and layer, as a table"
    return ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_results(path):
    results = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        results[key] = value
    return results


def write_readme(args):
    folder = Path(args.folder)
    odb = Path(args.odb)
    stamp = datetime.datetime.fromtimestamp(odb.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    lines = [f"{args.level} hand-off views", "",
             f"Written by make handoff from {odb}", f"(sha256 {sha256(odb)}, modified {stamp}).", ""]
    width = max(len(name) for name in views(args.level))
    for name in views(args.level):
        path = folder / name
        print(f"  hashing {name}", flush=True)
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {sha256(path)[:16]}  "
                     f"{describe(args.level, name)}")
    lines += ["",
              f"Estimates: {args.level}_SS.lib, {args.level}_TT.lib and {args.level}_FF.lib are",
              f"estimates, because {args.estimate}.",
              "",
              f"Parasitics: the kit has one set of extraction rules ({Path(args.rules).name}) for",
              "every corner, so the three SPEF files hold one extraction under each corner's name.",
              "",
              f"Constraints: the SDC files are copies of {args.constraints}/{args.level}.MODE.sdc. They source the sign-off",
              "command's budget script (/opt/signoff/sdc.tcl) for at_mean_arrival, and set",
              "::clock_tree_built to 1 before you read them to count budgets from the built tree.",
              "The timing models were written from the functional SDC without set_driving_cell."]
    (folder / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"Wrote {folder / 'README.txt'}")


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def item(self, status, name, text):
        self.lines.append(f"  {status:<4}  {name:<22} {text}")
        if status == "FAIL":
            self.failed.append(name)


def strip_model(text, library):
    text = re.sub(r"\A/\*.*?\*/\n", "", text, flags=re.S)
    return text.replace(f"library ({library})", "library (LIBRARY)")


def check(args):
    level = args.level
    folder = Path(args.folder)
    checks = folder / "check"
    tolerance = float(args.tolerance)
    report = Report()
    report.lines.append(f"Hand-off read-back of {level} in {folder}")

    # views present
    missing = [name for name in views(level) + ["README.txt"]
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    total = len(views(level)) + 1
    report.item("FAIL" if missing else "PASS", "views",
                f"{total - len(missing)} of {total} present" + (f", missing {', '.join(missing)}" if missing else ""))

    # source database and the sign-off run that judged it
    signoff_path = Path(args.signoff)
    signoff = None
    odb = Path(args.odb)
    if not signoff_path.is_file():
        report.item("FAIL", "sign-off run", f"no {signoff_path}")
    else:
        signoff = json.loads(signoff_path.read_text())
        # The database is the one that the run's configuration names under
        # [files] odb; the report also lists other databases among its inputs,
        # such as the frozen start of an ECO.
        config_path = Path(args.config)
        named = None
        if config_path.is_file():
            named = tomllib.loads(config_path.read_text()).get("files", {}).get("odb")
        judged = [digest for name, digest in signoff.get("inputs", {}).items() if name == named]
        if not odb.is_file():
            report.item("FAIL", "database", f"no {odb}")
        elif not config_path.is_file():
            report.item("FAIL", "database", f"no sign-off configuration {config_path}")
        elif named is None:
            report.item("FAIL", "database", f"{config_path} names no database under [files] odb")
        elif not judged:
            report.item("FAIL", "database", f"{signoff_path} lists no input {named}")
        elif sha256(odb) != judged[0]:
            report.item("FAIL", "database", f"{odb} is not the database that {signoff_path} judged")
        else:
            report.item("PASS", "database", f"{odb} is the one that {signoff_path} judged "
                        f"(verdict {signoff.get('verdict')})")

    # layout and constraints as they are
    gds = folder / f"{level}.gds"
    if gds.is_file() and Path(args.gds).is_file():
        same = sha256(gds) == sha256(Path(args.gds))
        report.item("PASS" if same else "FAIL", "layout", f"{gds.name} {'is' if same else 'is not'} {args.gds}")
    for mode in MODES:
        copy = folder / f"{level}.{mode}.sdc"
        read_by_signoff = signoff.get("inputs", {}).get(f"constraints/{level}.{mode}.sdc") if signoff else None
        if copy.is_file():
            same = read_by_signoff is not None and sha256(copy) == read_by_signoff
            report.item("PASS" if same else "FAIL", f"{mode} SDC",
                        f"{copy.name} {'is' if same else 'is not'} the file that the sign-off run read")

    # abstract
    read_file = checks / "read.txt"
    read = read_results(read_file) if read_file.is_file() else None
    lef_pins = []
    if read is None:
        report.item("FAIL", "abstract, models", f"not read back, see {checks / 'read.log'}")
    else:
        lef_pins = (checks / "read.pins").read_text().split()
        fine = (read["lef_class"] == "BLOCK" and read["lef_size_um"] == read["die_size_um"]
                and read["lef_pins_differing"] == "0" and read["lef_pins_extra"] == "0"
                and "POWER" in read["lef_supply"] and "GROUND" in read["lef_supply"])
        report.item("PASS" if fine else "FAIL", "abstract",
                    f"read, {read['lef_class']} of {read['lef_size_um'].replace(' ', ' x ')} um "
                    f"(outline {read['die_size_um'].replace(' ', ' x ')}), {read['lef_signal_pins']} signal pins, "
                    f"{read['lef_pins_differing']} differ from the layout's, {read['lef_pins_extra']} extra; "
                    f"supply {read['lef_supply']}")
        layers = []
        for entry in read["lef_obstructions"].split():
            name, count, share = entry.split(":")
            layers.append(f"{name} {count} ({share}%)")
        report.item("INFO", "obstructions", "rectangles (share of the outline): " + ", ".join(layers))
        if "reserved_tracks" in read:
            on = int(read["reserved_shapes_on"])
            report.item("FAIL" if on else "PASS", "reserved tracks",
                        f"{on} of {read['reserved_shapes_tested']} abstract shapes on the layer reach into "
                        f"{read['reserved_tracks_touched']} of the {read['reserved_tracks']} reserved tracks, "
                        f"{read['reserved_length_um']} um ({read['reserved_length_pct']}% of their length)")
        for corner in CORNERS:
            pins = read.get(f"lib_{corner}_pins")
            wrong = int(read.get(f"lib_{corner}_missing", 1)) + int(read.get(f"lib_{corner}_surplus", 1))
            report.item("FAIL" if pins is None or wrong else "PASS", f"model {corner}",
                        f"read, {pins} signal and {read.get(f'lib_{corner}_supply_pins')} supply pins, "
                        f"{read.get(f'lib_{corner}_missing')} of the abstract's missing, "
                        f"{read.get(f'lib_{corner}_surplus')} not in it, "
                        f"{read.get(f'lib_{corner}_arc_sets')} arc sets")

    # partition models against the views that the top was built with
    if level == "rdu_partition" and args.views:
        view_folder = Path(args.views)
        differing = []
        lef = folder / f"{level}.lef"
        if not (view_folder / f"{level}.lef").is_file() or not lef.is_file() or \
                lef.read_bytes() != (view_folder / f"{level}.lef").read_bytes():
            differing.append(f"{level}.lef")
        for corner, name in VIEW_CORNERS.items():
            model = folder / f"{level}_{corner}.lib"
            view = view_folder / f"{level}_{name}.lib"
            if not model.is_file() or not view.is_file() or \
                    strip_model(model.read_text(), f"{level}_{corner}") != \
                    strip_model(view.read_text(), f"{level}_{name}"):
                differing.append(model.name)
        report.item("FAIL" if differing else "PASS", "top's views",
                    f"abstract and models {'differ from' if differing else 'equal'} those in {view_folder}"
                    + (f": {', '.join(differing)}" if differing else ""))

    # timing of the netlist, parasitics and constraints
    rows = []
    shift_notes = False
    for mode in MODES:
        for corner in CORNERS:
            result_file = checks / f"timing_{mode}_{corner}.txt"
            if not result_file.is_file():
                report.item("FAIL", f"timing {mode} {corner}", f"not timed, see {result_file.with_suffix('.log')}")
                continue
            timing = read_results(result_file)
            figures = signoff["figures"] if signoff else {}
            row = [mode, corner]
            worst = 0.0
            judged = True
            for check_name in ("setup", "hold"):
                value = float(timing[f"{check_name}_ns"]) * 1000
                key = f"{check_name}_slack_{mode}_{corner}_ns"
                if key in figures:
                    reference = figures[key] * 1000
                    row += [f"{value:.1f}", f"{reference:.1f}", f"{value - reference:+.1f}"]
                    worst = max(worst, abs(value - reference))
                else:
                    row += [f"{value:.1f}", "-", "-"]
                    judged = False
            arrivals = []
            for key, value in timing.items():
                match = re.fullmatch(r"arrival_(\w+)_ns", key)
                if match:
                    reference = figures.get(f"clock_arrival_{match.group(1)}_{mode}_{corner}_ns")
                    text = f"{match.group(1)} {float(value) * 1000:.1f}"
                    if reference is not None:
                        text += f" ({reference * 1000:.1f})"
                    arrivals.append(text)
            row += [timing["unannotated"], ", ".join(arrivals)]
            if not judged or int(timing["unannotated"]) > 0:
                status = "FAIL"
            elif worst <= tolerance:
                status = "PASS"
            elif mode == "shift":
                status = "NOTE"
                shift_notes = True
            else:
                status = "FAIL"
            rows.append([status] + row)
            if status == "FAIL":
                report.failed.append(f"timing {mode} {corner}")

    # netlist ports against the abstract's pins
    ports_file = checks / "timing_func_SS.ports"
    if ports_file.is_file() and lef_pins:
        ports = ports_file.read_text().split()
        same = sorted(ports) == sorted(lef_pins)
        report.item("PASS" if same else "FAIL", "netlist", f"linked, {len(ports)} ports, "
                    f"{'as' if same else 'not as'} the abstract's signal pins")

    report.lines.append("")
    report.lines.append(f"Timing of {level}.v with its SPEF and committed SDC against the sign-off run (ps; "
                        f"judged within {tolerance:g} ps)")
    header = ["", "mode", "corner", "setup", "sign-off", "diff", "hold", "sign-off", "diff", "unannotated",
              "mean clock arrival (sign-off)"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        report.lines.append("  " + "  ".join(str(cell).ljust(width) if index in (0, 1, 2, 10)
                                             else str(cell).rjust(width)
                                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    if shift_notes:
        report.lines.append("  NOTE: shift mode holds scan_en at 1 by case analysis. With the kit's Liberty, whose")
        report.lines.append("  clock gate arcs carry the condition (ENA) + (!ENA * SE), the timer then passes no")
        report.lines.append("  rising edge through the clock gates, so the gated registers are timed otherwise than")
        report.lines.append("  at sign-off. Shift mode is reported here and not judged.")
    report.lines.append("  Mean clock arrival: this timer counts the macros' clock pins among the registers.")

    verdict = "failed: " + ", ".join(report.failed) if report.failed else "passed"
    report.lines.append("")
    report.lines.append(f"handoff_check {level}: {verdict}")
    text = "\n".join(report.lines) + "\n"
    checks.mkdir(parents=True, exist_ok=True)
    (folder / "check.txt").write_text(text)
    print(text)
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off README and read-back report")
    commands = parser.add_subparsers(dest="command", required=True)
    readme = commands.add_parser("readme")
    readme.add_argument("--level", required=True)
    readme.add_argument("--folder", required=True)
    readme.add_argument("--odb", required=True)
    readme.add_argument("--estimate", required=True)
    readme.add_argument("--rules", required=True)
    readme.add_argument("--constraints", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--level", required=True)
    checking.add_argument("--folder", required=True)
    checking.add_argument("--odb", required=True)
    checking.add_argument("--gds", required=True)
    checking.add_argument("--signoff", required=True)
    checking.add_argument("--config", required=True)
    checking.add_argument("--tolerance", default="1.0")
    checking.add_argument("--views", default="")
    args = parser.parse_args()
    if args.command == "readme":
        write_readme(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
