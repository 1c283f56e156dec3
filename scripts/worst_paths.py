#!/usr/bin/env python3

import argparse
import os
import re
import sys

MODES = ["func", "shift", "bist", "jtag"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]
GROUPS = ["clk_core", "clk_link", "tck", "asynchronous"]

# report lines
NUMBER = r"-?\d+\.\d+"
PIN = re.compile(rf"\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\(([^()\s]+)\)")
LABEL = re.compile(rf"\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                   r"|clock network delay \(propagated\)|clock uncertainty|clock reconvergence pessimism"
                   r"|library setup time|library recovery time|input external delay|output external delay|max_delay)")
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.+)\))?")
NOTE = re.compile(r"\s+\((.+)\)")
HEADER = re.compile(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")
DASHES = re.compile(r"-{20,}")
BLANK = re.compile(r"")

# three roundings to four digits lie between a time and the one before it plus the delay
TOLERANCE = 0.00016


def fail(text):
    print(f"worst_paths: {text}", file=sys.stderr)
    sys.exit(1)


class Report:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        self.file = path
        self.lines = open(path).read().split("\n")
        if self.lines[-1] == "":
            self.lines.pop()
        self.index = 0

    def line_number(self):
        return self.index + 1

    def match(self, pattern):
        if self.index < len(self.lines):
            return pattern.fullmatch(self.lines[self.index])
        return None

    def take(self, pattern, due, start):
        if self.index >= len(self.lines):
            fail(f"{self.file}: the path of line {start} ends with the file, before {due}")
        found = self.match(pattern)
        if not found:
            fail(f"{self.file}: line {self.line_number()} not understood where {due} is due: {self.lines[self.index] or '(blank)'}")
        self.index += 1
        return found

    def point(self, kind, start):
        found = self.take(POINT, kind.lower(), start)
        if found[1] != kind:
            fail(f"{self.file}: line {self.index} is no {kind} line: {self.lines[self.index - 1]}")
        note = found[3] or self.take(NOTE, f"the note of the {kind.lower()}", start)[1]
        return found[2], note

    # timing lines up to the total named by due, each time checked against the one before
    def steps(self, due, start):
        steps, time = [], 0.0
        total = re.compile(rf"\s*({NUMBER})\s+{due}")
        while not self.match(total):
            number = self.line_number()
            pin, label = self.match(PIN), self.match(LABEL)
            if pin:
                fanout, _, _, delay, now, _, name, _ = pin.groups()
                steps.append({"pin": name, "fanout": fanout, "delay": float(delay), "line": number})
            elif label:
                delay, now, _ = label.groups()
            else:
                self.take(PIN, f"a timing line or the {due}", start)
            if abs(time + float(delay) - float(now)) > TOLERANCE:
                fail(f"{self.file}: line {number} has time {now}, not the {time:.4f} before it plus {delay}")
            time = float(now)
            self.index += 1
        if abs(float(self.take(total, due, start)[1]) - time) > TOLERANCE:
            fail(f"{self.file}: line {self.index} differs from the time of the line above it")
        return steps, time

    def path(self):
        start = self.line_number()
        startpoint, start_note = self.point("Startpoint", start)
        endpoint, end_note = self.point("Endpoint", start)
        group = self.take(re.compile(r"Path Group: (.+)"), "the path group", start)[1]
        if self.take(re.compile(r"Path Type: (\w+)"), "the path type", start)[1] != "max":
            fail(f"{self.file}: line {self.index} is not a setup path: {self.lines[self.index - 1]}")
        self.take(BLANK, "a blank line", start)
        self.take(HEADER, "the column header", start)
        self.take(DASHES, "a rule", start)
        arrival_steps, arrival = self.steps("data arrival time", start)
        self.take(BLANK, "a blank line", start)
        _, required = self.steps("data required time", start)
        self.take(DASHES, "a rule", start)
        again = self.take(re.compile(rf"\s*({NUMBER})\s+data required time"), "the data required time", start)
        minus = self.take(re.compile(rf"\s*({NUMBER})\s+data arrival time"), "the data arrival time", start)
        self.take(DASHES, "a rule", start)
        slack, verdict = self.take(re.compile(rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)"), "the slack", start).groups()
        slack = float(slack)
        if (abs(float(again[1]) - required) > TOLERANCE or abs(float(minus[1]) + arrival) > TOLERANCE
                or abs(required - arrival - slack) > TOLERANCE or (slack < 0) != (verdict == "VIOLATED")):
            fail(f"{self.file}: the summary of the path of line {start} does not add up (slack {slack:.4f} {verdict})")

        # the data path begins at the startpoint's output, after a register's clock pin
        on_start = [index for index, step in enumerate(arrival_steps)
                    if step["pin"] == startpoint or step["pin"].startswith(startpoint + "/")]
        if not on_start or on_start != list(range(on_start[0], on_start[-1] + 1)):
            fail(f"{self.file}: the path of line {start} has no single run of pins on its startpoint {startpoint}")
        data = arrival_steps[on_start[0]:]
        if not data[0]["fanout"]:
            data = data[1:]
        last = data[-1]["pin"] if data else ""
        if not data or not data[0]["fanout"] or (last != endpoint and not last.startswith(endpoint + "/")):
            fail(f"{self.file}: the data path of line {start} does not run from {startpoint} to {endpoint}")
        return {
            "group": group, "slack": slack, "required": required, "line": start,
            "startpoint": startpoint, "start_note": start_note, "endpoint": endpoint, "end_note": end_note,
            "levels": sum(1 for step in data[1:] if step["fanout"]),
            "cell": sum(step["delay"] for step in data if step["fanout"]),
            "wire": sum(step["delay"] for step in data if not step["fanout"]),
        }

    def paths(self):
        paths = []
        while self.index < len(self.lines):
            if self.match(BLANK):
                self.index += 1
            elif self.match(POINT):
                paths.append(self.path())
            else:
                fail(f"{self.file}: line {self.line_number()} not understood between paths: {self.lines[self.index]}")
        if not paths:
            fail(f"{self.file} holds no path")
        return paths


def worst_paths(run, corner):
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} is missing")
    modes = MODES + sorted(set(os.listdir(timing)) - set(MODES))
    rows = []
    for mode in modes:
        report = os.path.join(timing, mode, corner, "setup.rpt")
        worst = {}
        for path in Report(report).paths():
            if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                worst[path["group"]] = path
        order = GROUPS + sorted(set(worst) - set(GROUPS))
        rows += [dict(worst[group], mode=mode, report=report) for group in order if group in worst]
    return rows


COLUMNS = ["Mode", "Group", "Slack (ns)", "Startpoint", "Endpoint", "Levels", "Cell (ns)", "Wire (ns)", "Required (ns)"]


def cells(row, literal):
    name = (lambda text: f"``{text}``") if literal else (lambda text: text)
    return [row["mode"], row["group"], f"{row['slack']:+.4f}", name(row["startpoint"]), name(row["endpoint"]),
            str(row["levels"]), f"{row['cell']:.4f}", f"{row['wire']:.4f}", f"{row['required']:.4f}"]


def table(rows, literal):
    body = [cells(row, literal) for row in rows]
    widths = [max(len(line[column]) for line in [COLUMNS] + body) for column in range(len(COLUMNS))]
    format_line = lambda line: "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()
    rule = "  ".join("=" * width for width in widths)
    if literal:
        return [rule, format_line(COLUMNS), rule] + [format_line(line) for line in body] + [rule]
    return [format_line(COLUMNS), rule.replace("=", "-")] + [format_line(line) for line in body]


def main():
    parser = argparse.ArgumentParser(description="worst setup path of each mode and path group of a sign-off run")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/dfe_chip")
    parser.add_argument("--corner", choices=CORNERS, default=CORNERS[0])
    parser.add_argument("--rst", help="file for the table in reStructuredText")
    args = parser.parse_args()

    rows = worst_paths(args.run, args.corner)
    run = os.path.normpath(args.run)
    intro = f"Worst setup path of each mode and path group at {args.corner}, from the timing reports of {run}."

    note = ("Levels count the cells after the launching register or input port. The reports leave out "
            "cell input pins, so the cell delays hold the wires into the cells, and the wire delay is that "
            "of the arcs into the endpoint and onto output ports.")
    print(intro)
    print()
    print("\n".join(table(rows, False)))
    print()
    print(note)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("\n".join([intro, ""] + table(rows, True) + ["", note, ""]))


if __name__ == "__main__":
    main()
