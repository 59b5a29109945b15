#!/usr/bin/env python3
# Block power by level, from the sign-off runs

import argparse
import gzip
import json
import os
import re
import statistics
import sys
import textwrap

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "workload_energy_nj")
GROUPS = ("clock", "sequential", "combinational", "macro")
KINDS = ("internal", "switching", "leakage")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Figures that should agree are held to 0.01%, well above the rounding of the files.
TOLERANCE = 1e-4


class SummaryError(Exception):
    pass


def progress(text):
    print(f"power summary: {text}", flush=True)


def agree(first, second):
    return abs(first - second) <= TOLERANCE * max(abs(first), abs(second), 1e-3)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as stream:
                return stream.read()
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise SummaryError(f"{path}: {error.strerror}")


def library_conditions(path):
    """Voltage and temperature that a Liberty file was characterised at."""
    text = read_text(path)[:20000]
    volts = re.search(r'nom_voltage\s*:\s*"?([-0-9.]+)', text)
    degrees = re.search(r'nom_temperature\s*:\s*"?([-0-9.]+)', text)
    if not volts or not degrees:
        raise SummaryError(f"{path} states no nom_voltage or nom_temperature")
    return float(volts[1]), float(degrees[1])


class Run:
    """One sign-off run: its report's power figures, its instances and the conditions of its power."""

    def __init__(self, folder):
        self.folder = os.path.normpath(folder)
        path = os.path.join(folder, "report.json")
        progress(f"reading {path}")
        try:
            report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise SummaryError(f"{path}: {error}")
        self.name = report.get("name")
        self.design = report.get("top")
        self.verdict = report.get("verdict")
        figures = report.get("figures", {})
        missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
        if not self.name or not self.design or missing:
            raise SummaryError(f"{path} lacks {', '.join(missing) or 'the run or design name'}")
        self.figures = {name: float(figures[name]) for name in FIGURES}

        # the workload and corner of the power check
        power = report.get("checks", {}).get("power", {})
        total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
        if not found:
            raise SummaryError(f"{path}: the power check names no run, mode and corner")
        self.workload, self.mode, self.corner = found.groups()
        self.notes = power.get("notes", [])

        # conditions of the Liberty files that the power session read
        script = os.path.join(folder, "power", "power.tcl")
        libraries = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(script), re.M)
        if not libraries:
            raise SummaryError(f"{script}: no list of Liberty files")
        self.conditions = {}
        for library in re.findall(r'"([^"]+)"', libraries[1]):
            self.conditions.setdefault(library_conditions(library), []).append(library)

        self.instances = self.read_instances(os.path.join(folder, "power", "instances.tsv"))

    @staticmethod
    def read_instances(path):
        progress(f"reading {path}")
        lines = read_text(path).splitlines()
        if not lines or lines[0].split("\t") != INSTANCE_HEADER:
            raise SummaryError(f"{path}:1: unparsed line, expected the header {' '.join(INSTANCE_HEADER)}")
        rows = []
        for line_number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
            except ValueError:
                raise SummaryError(f"{path}:{line_number}: unparsed line")
        if not rows:
            raise SummaryError(f"{path} lists no instance")
        return rows

    def conditions_text(self):
        return "; ".join(f"{volts:g} V, {degrees:g} C ({len(files)} Liberty files)"
                         for (volts, degrees), files in sorted(self.conditions.items()))


class Corner:
    """Summary of one session of scripts/leakage_corner.tcl."""

    def __init__(self, path):
        progress(f"reading {path}")
        self.path = path
        self.groups = {}
        self.macros = []
        values = {}
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split("\t")
            try:
                if fields[0] == "group" and len(fields) == 7:
                    self.groups[fields[1]] = dict(zip(("cells", *KINDS, "total"), map(float, fields[2:])))
                elif fields[0] == "macro" and len(fields) == 9:
                    self.macros.append((fields[1], fields[2], *map(float, fields[3:])))
                elif fields[0] == "libraries" and len(fields) == 3:
                    continue
                elif fields[0] in ("level", "run", "netlist", "spef") and len(fields) == 2:
                    values[fields[0]] = fields[1]
                elif fields[0] == "corner" and len(fields) == 4:
                    values["corner"] = fields[1]
                    self.volts, self.degrees = float(fields[2]), float(fields[3])
                elif fields[0] == "activity" and len(fields) == 4:
                    values["activity"] = fields[1]
                else:
                    raise ValueError
            except ValueError:
                raise SummaryError(f"{path}:{line_number}: unparsed line")
        missing = [key for key in ("level", "corner", "run", "netlist", "spef", "activity") if key not in values]
        missing += [group for group in GROUPS if group not in self.groups]
        if missing:
            raise SummaryError(f"{path} lacks {', '.join(missing)}")
        self.level, self.corner, self.run = values["level"], values["corner"], os.path.normpath(values["run"])
        self.netlist, self.spef = values["netlist"], values["spef"]

    def total(self, kind, skip=()):
        """Sum of one kind of power over the groups, less the named macros."""
        value = sum(self.groups[group][kind] for group in GROUPS)
        index = 2 + (*KINDS, "total").index(kind)
        return value - sum(macro[index] for macro in self.macros if macro[1] in skip)


class Build:
    """A lane run and the top run that assembles it."""

    def __init__(self, label, lane, top, sram):
        self.lane, self.top = Run(lane), Run(top)
        self.label = label or f"{self.lane.name} and {self.top.name}"
        self.sram = sram
        lane, top = self.lane, self.top

        # The lane holds no hardened block, so its instances add up to its power.
        lane_sum = sum(row[5] for row in lane.instances)
        if not agree(lane_sum, lane.figures["power_mw"]):
            raise SummaryError(f"the instances of {lane.folder} add up to {lane_sum:.4f} mW, "
                               f"its report says {lane.figures['power_mw']:.4f} mW")

        # How the top counts its lanes: their own run's power on top of its cells, or not at all
        lanes = [row for row in top.instances if row[1] == lane.design]
        if not lanes:
            raise SummaryError(f"{top.folder} holds no instance of {lane.design}")
        self.count = len(lanes)
        own_rows = [row for row in top.instances if row[1] != lane.design]
        listed = sum(row[5] for row in top.instances)
        beyond = top.figures["power_mw"] - listed
        if agree(beyond, self.count * lane.figures["power_mw"]):
            self.included = True
        elif agree(top.figures["power_mw"], listed):
            self.included = False
        else:
            raise SummaryError(f"{top.folder}: power_mw {top.figures['power_mw']:.4f} mW is neither its instances' "
                               f"{listed:.4f} mW nor that plus {self.count} lanes of {lane.figures['power_mw']:.4f} mW")
        for note in top.notes:
            counted = re.match(rf"each {re.escape(lane.design)} counts with the (\S+) mW of its own run", note)
            if counted and f"{lane.figures['power_mw']:.4g}" != counted[1]:
                raise SummaryError(f"{top.folder} counted each {lane.design} at {counted[1]} mW, "
                                   f"but {lane.folder} gives {lane.figures['power_mw']:.4g} mW")
        if lane.corner != top.corner or lane.mode != top.mode:
            raise SummaryError(f"the lane's power is of mode {lane.mode} at {lane.corner}, "
                               f"the top's of mode {top.mode} at {top.corner}")
        progress(f"{top.name}: {self.count} instances of {lane.design}, "
                 f"{'counted in' if self.included else 'left out of'} power_mw")

        # the top's own cells, by group and by kind
        lanes_power = self.count * lane.figures["power_mw"] if self.included else 0.0
        self.top_own = {group: top.figures[f"{group}_power_mw"] for group in GROUPS}
        self.top_own["macro"] -= lanes_power
        for index, kind in enumerate(KINDS, 2):
            self.top_own[kind] = sum(row[index] for row in own_rows)
        self.top_own["total"] = top.figures["power_mw"] - lanes_power
        if not agree(self.top_own["total"], sum(row[5] for row in own_rows)):
            raise SummaryError(f"{top.folder}: the own cells add up to {sum(row[5] for row in own_rows):.4f} mW, "
                               f"the report leaves {self.top_own['total']:.4f} mW")

        self.lane_levels = {group: lane.figures[f"{group}_power_mw"] for group in GROUPS + KINDS}
        self.lane_levels["total"] = lane.figures["power_mw"]
        self.block = {key: self.top_own[key] + self.count * self.lane_levels[key] for key in self.lane_levels}

        # SRAMs of the lane and of the top's own cells
        self.srams = [row for row in lane.instances if row[1] == sram]
        self.top_srams = [row for row in own_rows if row[1] == sram]
        if not self.srams:
            raise SummaryError(f"{lane.folder} holds no {sram}")
        progress(f"{lane.name}: {len(self.srams)} instances of {sram}, "
                 f"{self.count * len(self.srams) + len(self.top_srams)} in the block")


def number(value, places=3):
    if abs(value) < 0.5 * 10 ** -places:
        value = 0.0
    return f"{value:,.{places}f}"


def paragraph(lines, text):
    lines += [textwrap.fill(text, 110, break_long_words=False, break_on_hyphens=False), ""]


def list_table(lines, title, header, rows, widths=None):
    lines += [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def level_rows(build, keys):
    lane, top = build.lane, build.top
    return [
        [f"one lane (``{lane.name}``)", *(number(build.lane_levels[key]) for key in keys)],
        [f"{build.count} lanes", *(number(build.count * build.lane_levels[key]) for key in keys)],
        [f"top's own cells (``{top.name}``)", *(number(build.top_own[key]) for key in keys)],
        ["block", *(number(build.block[key]) for key in keys)],
    ]


def sign_off_section(lines, build, budget):
    lane, top = build.lane, build.top
    lines += [build.label, "-" * len(build.label), ""]
    energy = top.figures["workload_energy_nj"]
    if not build.included:
        energy += build.count * lane.figures["workload_energy_nj"]
    how = ("counts each lane with the power of the lane's own run, so its ``power_mw`` is the block's"
           if build.included else "leaves the lanes out of its ``power_mw``, so the block adds them")
    paragraph(lines, f"Runs ``{lane.folder}`` ({lane.verdict}) and ``{top.folder}`` ({top.verdict}), workload "
              f"``{top.workload}`` of {number(top.figures['workload_ns'], 1)} ns, mode ``{top.mode}``, corner "
              f"{top.corner} at {top.conditions_text()}. The top {how}. Every lane counts with the activity "
              f"that the lane's run simulated. The block takes {number(build.block['total'])} mW, "
              f"{number(energy)} nJ over the workload.")
    list_table(lines, f"Power by group at {top.corner} (mW), {build.label}",
               ["Level", "Clock", "Sequential", "Combinational", "Macro", "Total"],
               level_rows(build, (*GROUPS, "total")), [30, 14, 14, 14, 14, 14])
    list_table(lines, f"Power by kind at {top.corner} (mW), {build.label}",
               ["Level", "Internal", "Switching", "Leakage", "Total"],
               level_rows(build, (*KINDS, "total")), [34, 16, 16, 16, 18])

    # SRAMs against the figure that the IR-drop limit assumes
    totals = [row[5] for row in build.srams]
    rows = [[f"``{row[0]}``", *(number(value) for value in row[2:]), number(row[5] - budget)] for row in build.srams]
    list_table(lines, f"SRAM power per instance of one lane at {top.corner} (mW), {build.label}",
               ["Instance", "Internal", "Switching", "Leakage", "Total", f"Above {budget:g} mW"], rows,
               [40, 12, 12, 12, 12, 12])
    below = sum(1 for value in totals if value < budget)
    paragraph(lines, f"Over the {len(totals)} ``{build.sram}`` of a lane, and so over all {build.count * len(totals)} "
              f"in the {build.count} lanes, an SRAM takes {number(min(totals))} mW at least, "
              f"{number(statistics.mean(totals))} mW on average and {number(max(totals))} mW at most. "
              + (f"Every one is above the {budget:g} mW that the static IR-drop limit assumes."
                 if not below else f"{below} of them are below the {budget:g} mW that the static IR-drop "
                 f"limit assumes.")
              + (f" The top's own cells hold {len(build.top_srams)} more." if build.top_srams else ""))


def corner_section(lines, builds, corners):
    found = {}
    for corner in corners:
        matches = [(build.label, level) for build in builds for level, run in (("lane", build.lane), ("top", build.top))
                   if os.path.realpath(corner.run) == os.path.realpath(run.folder)]
        if not matches:
            raise SummaryError(f"{corner.path} is of the run {corner.run}, which no build names")
        for label, level in matches:
            found[(label, level, corner.corner)] = corner

    for name in sorted({key[2] for key in found}):
        for build in builds:
            lane, top = found.get((build.label, "lane", name)), found.get((build.label, "top", name))
            if not lane or not top:
                raise SummaryError(f"{build.label} has no session of both levels at {name}")
            if name == build.top.corner:
                cross_check(lines, build, lane, top)
            else:
                leakage_table(lines, build, lane, top)


def leakage_table(lines, build, lane, top):
    lanes = {build.lane.design}
    lane_values = {group: lane.groups[group]["leakage"] for group in GROUPS}
    lane_values["total"] = lane.total("leakage")
    top_values = {group: top.groups[group]["leakage"] for group in GROUPS}
    top_values["macro"] -= sum(macro[4] for macro in top.macros if macro[1] in lanes)
    top_values["total"] = top.total("leakage", lanes)
    block = {key: top_values[key] + build.count * lane_values[key] for key in lane_values}
    title = f"Leakage at {lane.corner}, {lane.volts:g} V, {lane.degrees:g} C"
    lines += [f"{title}, {build.label}", "-" * len(f"{title}, {build.label}"), ""]
    models = sorted({(macro[1], macro[6], macro[7]) for macro in lane.macros + top.macros
                     if macro[1] not in lanes and (macro[6], macro[7]) != (lane.volts, lane.degrees)})
    estimate = "".join(f" The {cell} model is characterised at {volts:g} V and {degrees:g} C only, so the "
                       f"macro leakage is that of those conditions and is an estimate."
                       for cell, volts, degrees in models)
    paragraph(lines, f"Sessions ``{lane.path}`` and ``{top.path}`` read the final netlists and SPEF with the "
              f"activity of the sign-off runs. Every standard cell is characterised at {lane.volts:g} V and "
              f"{lane.degrees:g} C.{estimate}")
    rows = [[f"one lane (``{build.lane.name}``)", *(number(lane_values[key], 4) for key in (*GROUPS, "total"))],
            [f"{build.count} lanes", *(number(build.count * lane_values[key], 4) for key in (*GROUPS, "total"))],
            [f"top's own cells (``{build.top.name}``)", *(number(top_values[key], 4) for key in (*GROUPS, "total"))],
            ["block", *(number(block[key], 4) for key in (*GROUPS, "total"))]]
    list_table(lines, f"Leakage by group at {lane.corner} (mW), {build.label}",
               ["Level", "Clock", "Sequential", "Combinational", "Macro", "Total"], rows, [30, 14, 14, 14, 14, 14])


def cross_check(lines, build, lane, top):
    lanes = {build.lane.design}
    title = f"Static timer against sign-off at {lane.corner}, {build.label}"
    lines += [title, "-" * len(title), ""]
    rows = []
    for level, corner, own, skip in (("lane", lane, build.lane_levels, ()), ("top's own cells", top, build.top_own, lanes)):
        for key in ("leakage", "total"):
            measured = corner.total(key, skip)
            difference = measured - own[key]
            rows.append([f"{level}, {key}", number(own[key], 4), number(measured, 4), f"{difference:+.4f}",
                         f"{100 * difference / own[key]:+.2f}%" if own[key] else "-"])
    list_table(lines, f"Power at {lane.corner} (mW), {build.label}",
               ["Level", "Sign-off", "Static timer", "Difference", "Share"], rows, [30, 16, 16, 18, 20])
    driven = sum(macro[3] for macro in top.macros if macro[1] in lanes)
    paragraph(lines, f"The timer read the flow's SPEF (``{lane.spef}``), where sign-off extracts its own. At the top "
              f"it also gives {number(driven, 4)} mW of switching to the nets that the {build.count} lanes drive, "
              f"which sign-off's top run puts on no instance and the lane's run counts at its port loads.")


def main():
    parser = argparse.ArgumentParser(description="Tables of the block's power by level and group from the "
                                     "sign-off runs of the lane and the top, for each build.")
    parser.add_argument("--lane", action="append", required=True, help="sign-off run folder of the lane")
    parser.add_argument("--top", action="append", required=True, help="sign-off run folder of the top, "
                        "in the same order as --lane")
    parser.add_argument("--build", action="append", default=[], help="name of each build, in the same order")
    parser.add_argument("--corner", action="append", default=[], help="summary (LEVEL_CORNER.tsv) of a session "
                        "of scripts/leakage_corner.tcl on a run given above")
    parser.add_argument("--sram", default="fakeram_256x64", help="SRAM macro (default fakeram_256x64)")
    parser.add_argument("--sram-budget-mw", type=float, default=3.0,
                        help="power per SRAM that the static IR-drop limit assumes (default 3)")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    options = parser.parse_args()

    try:
        if len(options.lane) != len(options.top) or (options.build and len(options.build) != len(options.lane)):
            raise SummaryError("give --lane, --top and --build as many times each")
        labels = options.build or [None] * len(options.lane)
        builds = [Build(label, lane, top, options.sram) for label, lane, top in zip(labels, options.lane, options.top)]
        corners = [Corner(path) for path in options.corner]

        lines = ["Block power", "===========", ""]
        paragraph(lines, "The block's power on the workload that sign-off simulates, from the sign-off runs of each "
                  "build, by level, by group of cells and by kind. Figures are in mW.")
        for build in builds:
            sign_off_section(lines, build, options.sram_budget_mw)
        corner_section(lines, builds, corners)
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines))
    except SummaryError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"FAIL: {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    for build in builds:
        progress(f"{build.label}: block {build.block['total']:.3f} mW, lane {build.lane_levels['total']:.3f} mW, "
                 f"top's own cells {build.top_own['total']:.3f} mW")
    progress(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
