#!/usr/bin/env python3
# ------------------------------------------------------------------
# timing_summary.py  Timing summary of a sign-off or flat run
# ------------------------------------------------------------------

import argparse
import gzip
import json
import os
import pathlib
import re
import sys
import tempfile

CLASSES = [
    ("in2reg", "input to register"),
    ("reg2reg", "register to register"),
    ("reg2out", "register to output"),
    ("in2out", "input to output"),
    ("async", "asynchronous"),
    ("gating", "clock gating"),
]
CLASS_OF_KINDS = {
    ("input", "register"): "in2reg",
    ("register", "register"): "reg2reg",
    ("register", "output"): "reg2out",
    ("input", "output"): "in2out",
}
SIDES = [("setup", "max"), ("hold", "min")]

ROLES = {
    "max": {"setup": "register", "latch setup": "register", "output setup": "output",
            "recovery": "async", "clock gating setup": "gating"},
    "min": {"hold": "register", "latch hold": "register", "output hold": "output",
            "removal": "async", "clock gating hold": "gating"},
}

FLAT_CORNERS = ["SS", "FF"]
NO_PATH = "no path in report"
NOT_REPORTED = "not reported"

# Slack beyond this (ns) is the timer's infinity, printed when a side
# has no path at all.
UNTIMED_NS = 1e6


class SummaryError(Exception):
    pass


class Path:
    def __init__(self, slack, start, end):
        self.slack = slack
        self.start = start
        self.end = end

    def same_as(self, other):
        return other is not None and (self.start, self.end) == (other.start, other.end)


class Side:
    def __init__(self):
        self.wns = None
        self.tns = None
        self.failing = None
        self.worst = {key: None for key, _ in CLASSES}

    def offer(self, key, path):
        held = self.worst[key]
        if held is None or path.slack < held.slack:
            self.worst[key] = path


def read_text(path):
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise SummaryError(f"cannot read {path}: {error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{where}: '{text}' is not a number")


# ------------------------------------------------------------------
# Path reports (report_checks -format full_clock_expanded)
# ------------------------------------------------------------------

SLACK_LINE = re.compile(r"^\s*(\S+)\s+slack \((MET|VIOLATED)\)\s*$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
WRAPPED_KIND = re.compile(r"^\s+\((.*)\)\s*$")
WARNING_LINE = re.compile(r"^(Warning \d+: |\[WARNING [A-Z]+-\d+\] )")


def start_kind(description, where):
    if description.startswith("input port"):
        return "input"
    if "flip-flop" in description or "latch" in description:
        return "register"
    raise SummaryError(f"{where}: unknown startpoint kind '{description}'")


def end_kind(description, where):
    if description.startswith("output port"):
        return "output"
    if "clock gating-check end-point" in description:
        return "gating"
    if "flip-flop" in description or "latch" in description:
        return "register"
    raise SummaryError(f"{where}: unknown endpoint kind '{description}'")


def path_class(start, end, asynchronous):
    if asynchronous:
        return "async"
    if end == "gating":
        return "gating"
    return CLASS_OF_KINDS[(start, end)]


def parse_block(lines, first, path_file):
    where = f"{path_file}:{first + 1}"
    fields = {}
    asynchronous = False
    slack = None
    index = 0
    while index < len(lines):
        line = lines[index]
        point = POINT_LINE.match(line)
        if point and point.group(1) not in fields:
            description = point.group(3)
            if description is None and index + 1 < len(lines):
                wrapped = WRAPPED_KIND.match(lines[index + 1])
                if wrapped:
                    description = wrapped.group(1)
                    index += 1
            if description is None:
                raise SummaryError(f"{where}: {point.group(1)} {point.group(2)} has no kind")
            fields[point.group(1)] = (point.group(2), description)
        elif line.startswith("Path Group: "):
            fields["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            fields["type"] = line[len("Path Type: "):].strip()
        elif re.search(r"library (recovery|removal) time\s*$", line):
            asynchronous = True
        else:
            found = SLACK_LINE.match(line)
            if found:
                if slack is not None:
                    raise SummaryError(f"{where}: path has two slack lines")
                slack = number(found.group(1), f"{path_file}:{first + index + 1}")
                for trailing, rest in enumerate(lines[index + 1:], index + 2):
                    if rest.strip() and not WARNING_LINE.match(rest):
                        raise SummaryError(f"{path_file}:{first + trailing}: text after the slack line")
                break
        index += 1
    for key in ("Startpoint", "Endpoint", "group", "type"):
        if key not in fields:
            raise SummaryError(f"{where}: path without its {key.lower()} line")
    if slack is None:
        raise SummaryError(f"{where}: path without a slack line")
    start_name, start_description = fields["Startpoint"]
    end_name, end_description = fields["Endpoint"]
    key = path_class(start_kind(start_description, where), end_kind(end_description, where), asynchronous)
    return {"line": first + 1, "type": fields["type"], "group": fields["group"],
            "start": start_name, "end": end_name, "slack": slack, "class": key}


def parse_paths(path_file, header=None):
    """Path blocks of a report, and the header lines that match the given pattern."""
    lines = read_text(path_file).splitlines()
    starts = [at for at, line in enumerate(lines) if line.startswith("Startpoint: ")]
    head = lines[:starts[0]] if starts else lines
    kept = []
    for line_number, line in enumerate(head, 1):
        if not line.strip() or WARNING_LINE.match(line) or line.strip() == "No paths found.":
            continue
        if header and header.match(line):
            kept.append(line)
            continue
        raise SummaryError(f"{path_file}:{line_number}: unexpected line '{line.strip()}'")
    blocks = []
    for at, first in enumerate(starts):
        last = starts[at + 1] if at + 1 < len(starts) else len(lines)
        blocks.append(parse_block(lines[first:last], first, path_file))
    return blocks, kept


# ------------------------------------------------------------------
# Sign-off run folder
# ------------------------------------------------------------------

def timed_views(report_file, level):
    try:
        report = json.loads(read_text(report_file))
    except json.JSONDecodeError as error:
        raise SummaryError(f"{report_file}: {error}")
    if report.get("top") != level:
        raise SummaryError(f"{report_file} is a run of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    views = []
    for key in figures:
        found = re.fullmatch(r"setup_slack_(.+)_([A-Za-z0-9]+)_ns", key)
        if found:
            views.append((found.group(1), found.group(2)))
    if not views:
        raise SummaryError(f"{report_file} lists no timed mode and corner (setup_slack_MODE_CORNER_ns)")
    return views, figures


def clock_gates(sta_script, cache):
    text = read_text(sta_script)
    listed = re.search(r"^set ::so::libs \[list (.*)\]\s*$", text, re.M)
    if not listed:
        raise SummaryError(f"{sta_script}: no list of libraries (::so::libs)")
    gates = set()
    for library in re.findall(r'"([^"]+)"', listed.group(1)):
        if library not in cache:
            cache[library] = gate_cells(pathlib.Path(library))
        gates |= cache[library]
    return gates


def gate_cells(library):
    if not library.is_file():
        raise SummaryError(f"missing library {library}")
    opener = gzip.open if library.suffix == ".gz" else open
    try:
        with opener(library, "rt") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise SummaryError(f"cannot read {library}: {error}")
    cells = set()
    if "clock_gating_integrated_cell" not in text:
        return cells
    cell = None
    for found in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)|\bclock_gating_integrated_cell\s*:', text, re.M):
        if found.group(1):
            cell = found.group(1)
        elif cell is None:
            raise SummaryError(f"{library}: clock_gating_integrated_cell outside a cell")
        else:
            cells.add(cell)
    return cells


def read_table(table_file):
    lines = read_text(table_file).split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise SummaryError(f"{table_file} ends before its end row (truncated?)")
    return [line.split("\t") for line in lines[:-1]]


def read_view(view_dir, gates_cache):
    rows = read_table(view_dir / "sta.tsv")
    table_file = view_dir / "sta.tsv"
    gates = clock_gates(view_dir / "sta.tcl", gates_cache)

    inputs = set()
    outputs = set()
    gated = set()
    worst = {}
    slacks = []
    for row_number, row in enumerate(rows, 1):
        where = f"{table_file}:{row_number}"
        kind = row[0]
        if kind == "port":
            if len(row) < 3:
                raise SummaryError(f"{where}: short port row")
            if row[2] in ("input", "bidirect"):
                inputs.add(row[1])
            if row[2] in ("output", "bidirect"):
                outputs.add(row[1])
        elif kind == "cell":
            if len(row) < 3:
                raise SummaryError(f"{where}: short cell row")
            if row[1] in gates:
                gated.update(row[3:])
        elif kind == "worst":
            if len(row) != 3 or row[1] not in ("max", "min"):
                raise SummaryError(f"{where}: unreadable worst row")
            worst[row[1]] = number_or_none(row[2], where)
        elif kind == "slack":
            if len(row) != 7 or row[1] not in ROLES or row[3] not in ("0", "1"):
                raise SummaryError(f"{where}: unreadable slack row")
            slacks.append((where, row))
    for side in ("max", "min"):
        if side not in worst:
            raise SummaryError(f"{table_file}: no worst {side} row")

    sides = {"max": Side(), "min": Side()}
    ends = {"max": {}, "min": {}}
    listed = {"max": {}, "min": {}}
    for where, (_, side, role, _, slack_text, end, start) in slacks:
        if role not in ROLES[side]:
            raise SummaryError(f"{where}: unknown {side} check role '{role}'")
        if not start or not end:
            raise SummaryError(f"{where}: slack row without its startpoint or endpoint")
        slack = number(slack_text, where)
        kind = ROLES[side][role]
        if kind == "register" and end.rpartition("/")[0] in gated:
            kind = "gating"
        # A path to an output port under set_max_delay has the role
        # 'setup' in sta.tsv, and the report names its end an output port
        # (gre_top: u_mbist/fail[0] to apb_prdata[0]).
        if kind == "register" and end in outputs:
            kind = "output"
        if kind in ("async", "gating"):
            key = kind
        else:
            key = CLASS_OF_KINDS[("input" if start in inputs else "register", kind)]
        sides[side].offer(key, Path(slack, start, end))
        if end not in ends[side] or slack < ends[side][end]:
            ends[side][end] = slack
        for owner in {end, end.rpartition("/")[0]} - {""}:
            listed[side].setdefault(owner, []).append((slack, key))

    for side, summary in sides.items():
        summary.wns = worst[side]
        negative = [slack for slack in ends[side].values() if slack < 0]
        summary.tns = sum(negative)
        summary.failing = len(negative)
        if worst[side] is not None and ends[side] and abs(min(ends[side].values()) - worst[side]) > 1e-6:
            raise SummaryError(f"{table_file}: worst {side} row {worst[side]} is not the least slack row")
    return sides, listed


def number_or_none(text, where):
    value = number(text, where)
    return None if abs(value) > UNTIMED_NS else value


def match_report(view_dir, report_name, side, summary, listed):
    """Each path of setup.rpt or hold.rpt must be a row of sta.tsv, of the same class."""
    report_file = view_dir / report_name
    blocks, _ = parse_paths(report_file)
    tolerance = 0.5e-4 + 1e-9
    for block in blocks:
        where = f"{report_file}:{block['line']}"
        if block["type"] != side:
            raise SummaryError(f"{where}: path type {block['type']}, expected {side}")
        found = [key for slack, key in listed[side].get(block["end"], []) if abs(slack - block["slack"]) <= tolerance]
        if not found:
            raise SummaryError(f"{where}: path to {block['end']} (slack {block['slack']}) is not in sta.tsv")
        if block["class"] not in found:
            names = dict(CLASSES)
            raise SummaryError(f"{where}: path to {block['end']} is {names[block['class']]} here, "
                               f"{names[found[0]]} in sta.tsv")
    if summary.wns is None:
        return
    if not blocks:
        raise SummaryError(f"{report_file} has no path, sta.tsv has a worst slack of {summary.wns}")
    least = min(block["slack"] for block in blocks)
    if abs(least - summary.wns) > tolerance:
        raise SummaryError(f"{report_file}: worst path {least} differs from sta.tsv's {summary.wns}")


def read_signoff(run_dir, level):
    if not run_dir.is_dir():
        raise SummaryError(f"no run folder {run_dir}")
    views, figures = timed_views(run_dir / "report.json", level)
    timing_dir = run_dir / "timing"
    if not timing_dir.is_dir():
        raise SummaryError(f"no timing folder in {run_dir}")
    present = {(mode.name, corner.name) for mode in timing_dir.iterdir() if mode.is_dir()
               for corner in mode.iterdir() if corner.is_dir()}
    for view in views:
        if view not in present:
            raise SummaryError(f"{timing_dir}/{view[0]}/{view[1]} is missing, report.json has timed it")
    extra = sorted(present - set(views))
    if extra:
        mode, corner = extra[0]
        raise SummaryError(f"{timing_dir}/{mode}/{corner} is not in report.json (left from another run?)")

    gates_cache = {}
    results = {}
    for mode, corner in views:
        view_dir = timing_dir / mode / corner
        sides, listed = read_view(view_dir, gates_cache)
        for label, side in SIDES:
            key = f"{label}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise SummaryError(f"report.json has no {key}")
            figure = figures[key]
            wns = sides[side].wns
            if wns is None or not isinstance(figure, (int, float)) or abs(figure - wns) > 1e-6:
                raise SummaryError(f"{view_dir}/sta.tsv: worst {side} {wns} differs from report.json's {key} {figure}")
            match_report(view_dir, f"{label}.rpt", side, sides[side], listed)
        results[(mode, corner)] = sides
    return views, results


# ------------------------------------------------------------------
# Flat timing folder (scripts/flat_timing.tcl)
# ------------------------------------------------------------------

FLAT_HEADER = re.compile(r"^(worst slack|tns) (max|min) (\S+)\s*$")
FLAT_SUMMARY = re.compile(r"^(setup|hold) WNS (\S+) ps, TNS (\S+) ps, (\d+) failing endpoints$")
FLAT_VERDICT = re.compile(r"^(PASS|FAIL|DEV) flat timing ")


def read_flat_corner(flat_dir, corner):
    report_file = flat_dir / f"flat_timing_{corner}.rpt"
    log_file = flat_dir / f"flat_timing_{corner}.log"
    blocks, head = parse_paths(report_file, FLAT_HEADER)
    figures = {}
    for line in head:
        word, side, value = FLAT_HEADER.match(line).groups()
        figures[(word, side)] = number(value, f"{report_file}")
    for word in ("worst slack", "tns"):
        for side in ("max", "min"):
            if (word, side) not in figures:
                raise SummaryError(f"{report_file}: no '{word} {side}' line")

    log = read_text(log_file).splitlines()
    if not log or not FLAT_VERDICT.match(log[-1]):
        raise SummaryError(f"{log_file} does not end with the flat timing verdict (cut short?)")
    if f"corner {corner}" not in log[0]:
        raise SummaryError(f"{log_file}: first line '{log[0]}' is not of corner {corner}")
    counts = {}
    for line in log:
        found = FLAT_SUMMARY.match(line)
        if found:
            counts[found.group(1)] = (number(found.group(2), str(log_file)), int(found.group(4)))
    inputs = next((line[len("inputs "):] for line in log if line.startswith("inputs ")), None)
    if inputs is None:
        raise SummaryError(f"{log_file}: no inputs line")

    sides = {}
    for label, side in SIDES:
        summary = Side()
        wns = figures[("worst slack", side)]
        summary.wns = None if abs(wns) > UNTIMED_NS * 1000 else wns
        summary.tns = figures[("tns", side)]
        if label in counts:
            logged, summary.failing = counts[label]
            if summary.wns is None or abs(logged - summary.wns) > 0.05 + 1e-9:
                raise SummaryError(f"{log_file}: {label} WNS {logged} differs from {report_file}'s {summary.wns}")
        ours = [block for block in blocks if block["type"] == side]
        for block in ours:
            summary.offer(block["class"], Path(block["slack"], block["start"], block["end"]))
        if summary.wns is not None:
            if not ours:
                raise SummaryError(f"{report_file}: no {side} path, worst slack {side} is {summary.wns}")
            least = min(block["slack"] for block in ours)
            if abs(least - summary.wns) > 0.005 + 1e-9:
                raise SummaryError(f"{report_file}: worst {side} path {least} differs from its worst slack line {summary.wns}")
        sides[side] = summary
    for block in blocks:
        if block["type"] not in ("max", "min"):
            raise SummaryError(f"{report_file}:{block['line']}: path type {block['type']}")
    return sides, log[0], inputs


def read_flat(flat_dir):
    if not flat_dir.is_dir():
        raise SummaryError(f"no flat timing folder {flat_dir}")
    results = {}
    runs = {}
    for corner in FLAT_CORNERS:
        sides, mode_line, inputs = read_flat_corner(flat_dir, corner)
        results[("flat", corner)] = sides
        runs[corner] = (mode_line, inputs)
    return [("flat", corner) for corner in FLAT_CORNERS], results, runs


# ------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------

def literal(name):
    return f"``{name}``"


def simple_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {caption}", ""] + ["   " + text for text in body] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > 72:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return lines + [""]


def figure_rows(views, results, fmt, with_mode):
    rows = []
    for mode, corner in views:
        row = [mode, corner] if with_mode else [corner]
        for _, side in SIDES:
            summary = results[(mode, corner)][side]
            if summary.wns is None:
                row += [NO_PATH, "", ""]
            else:
                failing = NOT_REPORTED if summary.failing is None else str(summary.failing)
                row += [fmt(summary.wns), fmt(summary.tns), failing]
        rows.append(row)
    return rows


def path_rows(mode, corners, results, fmt):
    rows = []
    for label, side in SIDES:
        preferred = "SS" if side == "max" else "FF"
        if preferred not in corners:
            preferred = corners[0] if side == "max" else corners[-1]
        for key, name in CLASSES:
            first = results[(mode, preferred)][side].worst[key]
            shown = [(preferred, first)]
            for corner in corners:
                if corner == preferred:
                    continue
                other = results[(mode, corner)][side].worst[key]
                if (other is None) != (first is None) or (other is not None and not other.same_as(first)):
                    shown.append((corner, other))
            for corner, path in shown:
                if path is None:
                    rows.append([label, name, corner, NO_PATH, "", ""])
                else:
                    rows.append([label, name, corner, fmt(path.slack), literal(path.start), literal(path.end)])
    return rows


def modes_of(views):
    order = []
    for mode, _ in views:
        if mode not in order:
            order.append(mode)
    return order


def render_signoff(level, name, run_dir, views, results):
    def fmt(value):
        return f"{value:.4f}"

    title = f"{level} timing, sign-off run {name}"
    text = [
        "..",
        "   ------------------------------------------------------------------",
        f"   timing_{level}.rst  Sign-off timing summary of {level}, generated",
        "   ------------------------------------------------------------------",
        "",
        "#" * len(title), title, "#" * len(title), "",
    ]
    text += paragraph(
        f"This file is generated by ``scripts/timing_summary.py`` (``make timing-summaries``) from the "
        f"timing reports of sign-off run {name}, folder ``{run_dir}``, and is not edited by hand. "
        f"It records those reports and judges nothing. Times are in ns.")

    text += heading("1. Setup and hold", "=")
    text += paragraph(
        "Every mode and corner that sign-off timed is listed below. Violating counts the endpoints "
        "with negative slack.")
    header = ["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup violating",
              "Hold WNS", "Hold TNS", "Hold violating"]
    text += simple_table(f"{level} setup and hold, run {name}", header, figure_rows(views, results, fmt, True))

    text += heading("2. Worst paths", "=")
    text += paragraph(
        "The tables below give the worst path of each class, for setup at SS and for hold at FF. "
        "Another corner is added where its worst path of a class has other start or end points. "
        "Asynchronous paths are recovery checks under setup and removal checks under hold.")
    for position, mode in enumerate(modes_of(views), 1):
        corners = [corner for each, corner in views if each == mode]
        text += heading(f"2.{position} Mode {mode}", "-")
        text += paragraph(f"The worst paths of mode {mode} are listed below.")
        text += simple_table(f"{level} worst paths, mode {mode}, run {name}",
                             ["Check", "Class", "Corner", "Slack", "Startpoint", "Endpoint"],
                             path_rows(mode, corners, results, fmt))

    text += heading("3. Sources and limits", "=")
    text += paragraph(
        "Each mode and corner is read from ``timing/MODE/CORNER``. WNS is the worst row of ``sta.tsv``, "
        "which must equal the setup_slack and hold_slack figures of ``report.json``. TNS and violating "
        "endpoints are summed and counted over the slack rows of ``sta.tsv``, which hold one path per "
        "endpoint and path group, taking the least slack of each endpoint. Every path in ``setup.rpt`` "
        "and ``hold.rpt`` must be found in ``sta.tsv`` with the same class, and the worst of them must "
        "equal WNS.")
    text += paragraph(
        "The worst path of a class is taken over the slack rows, so only the worst path of each "
        "endpoint is seen. A class whose worst path ends where a path of another class is worse shows "
        "its next path instead. Startpoints that are not input ports (flip-flops and macro outputs) "
        "count as registers. Setup and hold checks on cells that the corner's Liberty marks "
        "clock_gating_integrated_cell count as clock gating, as the path reports describe them. "
        "The slew, capacitance, fanout, pulse-width and clock reports of the run are not read.")
    return "\n".join(text).rstrip() + "\n"


def render_flat(name, flat_dir, views, results, runs):
    def fmt(value):
        return f"{value:.2f}"

    title = f"Flat timing of gre_top with its slices, run {name}"
    text = [
        "..",
        "   ------------------------------------------------------------------",
        "   timing_flat.rst  Flat timing summary of gre_top, generated",
        "   ------------------------------------------------------------------",
        "",
        "#" * len(title), title, "#" * len(title), "",
    ]
    text += paragraph(
        f"This file is generated by ``scripts/timing_summary.py`` (``make timing-summaries``) from the "
        f"reports of the flat timing run {name} (``make own-flat-timing``, ``scripts/flat_timing.tcl``), "
        f"folder ``{flat_dir}``, and is not edited by hand. It records those reports and judges nothing. "
        "Times are in ps.")
    text += paragraph("The run's logs name its inputs:")
    for corner, (mode_line, inputs) in runs.items():
        text.append(f"* {corner} ({mode_line}): {inputs}")
    text.append("")

    text += heading("1. Setup and hold", "=")
    text += paragraph(
        "Both corners of the flat run are listed below. Violating counts the endpoints with negative slack.")
    header = ["Corner", "Setup WNS", "Setup TNS", "Setup violating", "Hold WNS", "Hold TNS", "Hold violating"]
    text += simple_table(f"Flat setup and hold, run {name}", header, figure_rows(views, results, fmt, False))

    text += heading("2. Worst paths", "=")
    text += paragraph(
        "The worst path of each class is given for setup at SS and for hold at FF. Another corner is "
        "added where its worst path of a class has other start or end points. Asynchronous paths are "
        "recovery checks under setup and removal checks under hold.")
    text += simple_table(f"Flat worst paths, run {name}",
                         ["Check", "Class", "Corner", "Slack", "Startpoint", "Endpoint"],
                         path_rows("flat", FLAT_CORNERS, results, fmt))

    text += heading("3. Sources and limits", "=")
    text += paragraph(
        "WNS and TNS are the first lines of ``flat_timing_CORNER.rpt``, and violating endpoints the "
        "summary line of ``flat_timing_CORNER.log``. Paths are read from the same report, which lists "
        "20 paths of each path group, one per endpoint, so a class that has no path among them is "
        "written as no path in report. The classes follow the path reports' own descriptions of start "
        "and end points and their recovery and removal checks.")
    return "\n".join(text).rstrip() + "\n"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def write_atomic(output, text):
    output.parent.mkdir(parents=True, exist_ok=True)
    handle, scratch = tempfile.mkstemp(dir=output.parent, prefix=f".{output.name}.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(scratch, 0o644)
    os.replace(scratch, output)


def main():
    parser = argparse.ArgumentParser(description="Write a timing summary of a sign-off or flat timing run.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", type=pathlib.Path, help="sign-off output folder of one level")
    source.add_argument("--flat", type=pathlib.Path, help="folder of the flat timing reports")
    parser.add_argument("--level", help="gre_slice or gre_top, with --run")
    parser.add_argument("--name", required=True, help="run name for the header")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    options = parser.parse_args()

    try:
        if not options.name.strip():
            raise SummaryError("empty run name (--name)")
        if options.run is not None:
            if not options.level:
                raise SummaryError("--run needs --level")
            views, results = read_signoff(options.run, options.level)
            text = render_signoff(options.level, options.name, options.run, views, results)
        else:
            views, results, runs = read_flat(options.flat)
            text = render_flat(options.name, options.flat, views, results, runs)
        write_atomic(options.output, text)
    except SummaryError as error:
        print(f"timing_summary: error: {error}", file=sys.stderr)
        return 1
    print(f"timing_summary: wrote {options.output} ({len(views)} mode and corner pairs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
