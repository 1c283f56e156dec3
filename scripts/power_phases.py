#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_table

# windows of one solve, in order, with the sequencer states of each phase
WINDOWS = [
    ("build", "correlation build", range(1, 7)),
    ("factorization", "Cholesky factorization", range(7, 9)),
    ("backsub", "back substitution", range(9, 11)),
    ("feedback", "feedback convolution", range(11, 15)),
    ("idle", "idle tail", range(0, 1)),
]
TITLES = {name: title for name, title, _ in WINDOWS}
S_IDLE = 0
S_LOAD = 1
S_FLUSH = 14

GROUPS = ["clock network", "registers", "combinational", "macros", "pads"]


def fail(text):
    print(f"power_phases: {text}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return open(path).read().split("\n")


# the harness's lines of a run log: state changes, clock summary, window end
def read_run_log(path):
    states, clock, window_end, figures = [], None, None, {}
    passed = False
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("POWER "):
            words = line.split()
            if words[1] == "STATE" and len(words) == 4 and words[2].isdigit() and words[3].isdigit():
                states.append((int(words[2]), int(words[3])))
            elif words[1] == "STATE" and len(words) == 4 and words[3].isdigit():
                states.append((None, int(words[3])))
            elif words[1] == "CLOCK" and len(words) == 6 and all(word.isdigit() for word in words[2:]):
                clock = tuple(int(word) for word in words[2:])
            elif words[1:3] == ["WINDOW", "END"] and len(words) == 4 and words[3].isdigit():
                window_end = int(words[3])
            else:
                fail(f"{path}: line {number} not understood: {line}")
        elif line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"-?\d+", words[2]):
                fail(f"{path}: line {number} not understood: {line}")
            figures[words[1]] = int(words[2])
        elif line == "BENCH PASS":
            passed = True
    if clock is None:
        fail(f"{path} has no clock summary of the harness")
    return states, clock, window_end, figures, passed


def edge_count(clock, start, end):
    first, period = clock[0], clock[1]
    after = lambda time: max(0, -((first - time) // period))
    return after(end) - after(start)


def write_windows(args):
    states, clock, _, figures, passed = read_run_log(args.log)
    first, period, edges, irregular = clock
    if not passed:
        fail(f"{args.log}: the workload test did not end with BENCH PASS")
    if period <= 0 or irregular:
        fail(f"{args.log}: the core clock has no steady period ({period} ps, {irregular} irregular intervals)")
    for figure in ("build_start_ns", "build_end_ns", "feedback_start_ns", "feedback_end_ns"):
        if figure not in figures:
            fail(f"{args.log} has no FIGURE {figure}")
    while states and states[0][0] is None:
        states.pop(0)
    if any(state is None for state, _ in states):
        fail(f"{args.log}: the sequencer state turns unknown after reset")

    starts = [k for k, (state, _) in enumerate(states) if state == S_LOAD]
    if len(starts) < args.solve + 2:
        fail(f"{args.log}: {len(starts)} solves started, solve {args.solve} and the next one are needed")
    solve = states[starts[args.solve]:starts[args.solve + 1] + 1]

    # each phase starts where the state first enters it, and the phases come in order
    phase_of = {state: name for name, _, members in WINDOWS for state in members}
    order = [name for name, _, _ in WINDOWS]
    begins = collections.OrderedDict()
    for state, time in solve[:-1]:
        name = phase_of.get(state)
        if name is None:
            fail(f"{args.log}: state {state} at {time} ps is no state of the sequencer")
        if name not in begins:
            if begins and order.index(name) < order.index(next(reversed(begins))):
                fail(f"{args.log}: phase {name} at {time} ps comes after a later phase")
            begins[name] = time
        elif name != next(reversed(begins)):
            fail(f"{args.log}: phase {name} comes back at {time} ps")
    missing = [name for name in order if name not in begins]
    if missing:
        fail(f"{args.log}: solve {args.solve} has no {', '.join(missing)} phase")

    # a state window starts a quarter period before the edge that loads its first state, so that
    # it holds whole cycles: each edge with the toggles that follow it
    shift = period // 4
    bounds = list(begins.values()) + [solve[-1][1]]
    rows = []
    for k, name in enumerate(order):
        start, end = bounds[k] - shift, bounds[k + 1] - shift
        cycles = edge_count(clock, start, end)
        rows.append([name, start, end, cycles, cycles, start, end])
    interval = edge_count(clock, bounds[0] - shift, bounds[-1] - shift)

    # the build window is the bench's own, which lies inside the build phase
    build_start, build_end = figures["build_start_ns"] * 1000, figures["build_end_ns"] * 1000
    if build_start < rows[0][1] or build_end > rows[0][2]:
        fail(f"the bench's build window {build_start} to {build_end} ps is not inside the build phase "
             f"{rows[0][1]} to {rows[0][2]} ps")
    rows[0][1:4] = [build_start, build_end, edge_count(clock, build_start, build_end)]

    # The printed feedback window must match the sequencer's: from the edge that first loads
    # S_FWAIT to the write of the last coefficient. That write is the edge at which S_FLUSH hands
    # over to S_IDLE: the coefficient buffer registers the last word for its memory together with
    # solve_done, and the memory writes it on the next edge, the one at which the sequencer takes
    # solve_done. The solve cycle count of the specification ends on the same edge.
    flush = [k for k, (state, _) in enumerate(solve) if state == S_IDLE]
    if not flush or solve[flush[0] - 1][0] != S_FLUSH:
        fail(f"{args.log}: solve {args.solve} does not reach S_IDLE from S_FLUSH")
    ours = (begins["feedback"], solve[flush[0]][1])
    printed = (figures["feedback_start_ns"] * 1000, figures["feedback_end_ns"] * 1000)
    offsets = [(theirs - mine) / period for theirs, mine in zip(printed, ours)]
    for end, theirs, mine, offset in zip(("start", "end"), printed, ours, offsets):
        print(f"feedback {end}: printed {theirs / 1000:.3f} ns, sequencer {mine / 1000:.3f} ns, {offset:+.2f} cycles")
    late = [end for end, offset in zip(("start", "end"), offsets) if abs(offset) > args.tolerance_cycles]
    if late:
        fail(f"the printed feedback window {printed[0] / 1000:.3f} to {printed[1] / 1000:.3f} ns and the "
             f"sequencer's {ours[0] / 1000:.3f} to {ours[1] / 1000:.3f} ns differ by more than "
             f"{args.tolerance_cycles} core cycles at the {' and '.join(late)} "
             f"(start {offsets[0]:+.2f}, end {offsets[1]:+.2f} cycles)")
    rows[order.index("feedback")][1:4] = [printed[0], printed[1], edge_count(clock, printed[0], printed[1])]

    print(f"solve {args.solve}: core clock {period} ps from {first} ps, interval {interval} cycles to the next start")
    print(f"{'window':<24}{'from (ns)':>14}{'to (ns)':>14}{'first cycle':>13}{'cycles':>9}{'phase cycles':>14}")
    for name, start, end, cycles, phase_cycles, _, _ in rows:
        cycle = edge_count(clock, first, start)
        print(f"{TITLES[name]:<24}{start / 1000:>14.3f}{end / 1000:>14.3f}{cycle:>13}{cycles:>9}{phase_cycles:>14}")
    check_edges(args.log, clock, {row[0]: row[1:] for row in rows})

    lines = [f"clock {first} {period}", f"interval {interval}"]
    lines += [" ".join(str(value) for value in row) for row in rows]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write("\n".join(lines) + "\n")


def read_windows(path):
    lines = [line for line in read_lines(path) if line]
    clock = interval = None
    rows = collections.OrderedDict()
    for line in lines:
        words = line.split()
        numbers = all(re.fullmatch(r"-?\d+", word) for word in words[1:])
        if words[0] == "clock" and len(words) == 3 and numbers:
            clock = (int(words[1]), int(words[2]))
        elif words[0] == "interval" and len(words) == 2 and numbers:
            interval = int(words[1])
        elif words[0] in TITLES and len(words) == 7 and numbers:
            rows[words[0]] = tuple(int(word) for word in words[1:])
        else:
            fail(f"{path}: line not understood: {line}")
    if clock is None or interval is None or list(rows) != list(TITLES):
        fail(f"{path} lacks the clock, the interval or a window")
    return clock, interval, rows


# every window must hold at least one rising edge of the core clock
def check_edges(path, clock, rows):
    for name, (start, end, *_) in rows.items():
        if end <= start or edge_count(clock, start, end) == 0:
            fail(f"{path}: window {name} from {start} to {end} ps holds no clock edge")


def check_windows(path):
    clock, _, rows = read_windows(path)
    check_edges(path, clock, rows)


def convert_activity(args):
    check_windows(args.windows)
    _, _, rows = read_windows(args.windows)
    start, end = rows[args.window][0], rows[args.window][1]

    # the run must end on the window and follow the state changes of the full run
    states, _, window_end, _, _ = read_run_log(args.log)
    if window_end != end:
        fail(f"{args.log}: the run ended at {window_end} ps, the window at {end} ps")
    if args.reference_log:
        # The first entry is the state out of reset. A four-state run of the RTL can take it
        # before the power-on reset, from registers that are still unknown, so only the changes
        # after it must agree.
        reference = read_run_log(args.reference_log)[0]
        if states[1:] != reference[1:len(states)]:
            fail(f"{args.log}: the sequencer states differ from those of {args.reference_log}")

    scope = args.scope.split("/")
    path, duration, timescale = [], None, None
    nets = []
    for number, line in enumerate(read_lines(args.saif), 1):
        text = line.strip()
        if text == "(NET":
            path.append("NET")
            continue
        if text == ")":
            if path:
                path.pop()
            continue
        if not text or text == "(SAIFILE" or re.fullmatch(
                r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)( .*)?\)", text):
            continue
        match = re.fullmatch(r"\(TIMESCALE (\d+) ?(\w+)\)", text)
        if match:
            timescale = (int(match.group(1)), match.group(2))
            continue
        match = re.fullmatch(r"\(DURATION (\d+)\)", text)
        if match:
            duration = int(match.group(1))
            continue
        match = re.fullmatch(r"\(INSTANCE (\S+)", text)
        if match:
            path.append(match.group(1))
            continue
        match = re.fullmatch(r"\((\S+)((?: \((?:T0|T1|TX|TZ|TC|IG|TB) \d+\))+)\)", text)
        if match and path and path[-1] == "NET":
            where = path[:-1]
            counts = dict(re.findall(r"\((\w+) (\d+)\)", match.group(2)))
            if where[:len(scope)] == scope:
                name = "/".join([re.sub(r"\\(.)", r"\1", part) for part in where[len(scope):]] +
                                [re.sub(r"\\(.)", r"\1", match.group(1))])
                nets.append((name, int(counts.get("TC", -1)), int(counts.get("T1", -1)), int(counts.get("TX", 0))))
            continue
        fail(f"{args.saif}: line {number} not understood: {line}")
    if timescale != (1, "ps"):
        fail(f"{args.saif}: timescale {timescale}, 1 ps expected")
    if duration != end - start:
        fail(f"{args.saif}: duration {duration} ps, the window {args.window} lasts {end - start} ps")
    if not nets or any(tc < 0 or t1 < 0 for _, tc, t1, _ in nets):
        fail(f"{args.saif}: no nets under {args.scope}, or a net without T1 and TC")
    with open(args.out, "w") as out:
        out.write(f"duration_ps {duration}\n")
        for name, tc, t1, tx in nets:
            out.write(f"{name} {tc} {t1} {tx}\n")
    unknown = sum(1 for net in nets if net[3] > 0)
    print(f"{args.window}: {len(nets)} nets over {duration} ps, {unknown} of them unknown for some or all of it")


# one window's table from the power script: the coverage lines, then one row per instance
def read_power(path):
    lines = read_lines(path)
    header, rows = {}, {}
    ended = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if line == "# end":
            ended = True
            continue
        if ended:
            fail(f"{path}: line {number} after the end")
        words = line.split("\t")
        if line.startswith("# ") and len(line.split()) == 3 and re.fullmatch(r"[-+.\deE]+", line.split()[2]):
            header[line.split()[1]] = float(line.split()[2])
        elif line.startswith("instance\t"):
            continue
        elif len(words) == 6 and words[2] in ("0", "1"):
            try:
                rows[words[0].replace("\\", "")] = (words[1], words[2] == "1", *(float(word) for word in words[3:]))
            except ValueError:
                fail(f"{path}: line {number} not understood: {line}")
        else:
            fail(f"{path}: line {number} not understood: {line}")
    needed = ("annotated_pins", "leaf_pins", "design_total_w", "instances")
    if not ended or any(key not in header for key in needed) or len(rows) != header["instances"]:
        fail(f"{path} is cut short or lacks its coverage lines")
    if header["annotated_pins"] < 0.95 * header["leaf_pins"]:
        fail(f"{path}: {header['annotated_pins']:.0f} of {header['leaf_pins']:.0f} leaf pins annotated, under 95%")
    total = sum(row[2] + row[3] + row[4] for row in rows.values())
    if abs(total - header["design_total_w"]) > 1e-3 * header["design_total_w"]:
        fail(f"{path}: the instances add up to {total:.6e} W, the design to {header['design_total_w']:.6e} W")
    return header, rows


# nets that the run left unknown for the whole window, and for part of it
def unknown_nets(path):
    lines = [line for line in read_lines(path) if line]
    words = lines[0].split()
    if len(words) != 2 or words[0] != "duration_ps":
        fail(f"{path} does not start with its duration")
    duration = int(words[1])
    throughout = part = 0
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4 or not words[3].isdigit():
            fail(f"{path}: line not understood: {line}")
        throughout += int(words[3]) >= duration
        part += 0 < int(words[3]) < duration
    return throughout, part


def group_of(master, clock_out):
    if master.startswith("RM_IHPSG13_"):
        return "macros"
    if master.startswith("sg13g2_IOPad"):
        return "pads"
    if clock_out or re.match(r"sg13g2_s?lgcp", master):
        return "clock network"
    if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", master):
        return "registers"
    return "combinational"


# power of one instance by group: a pad that drives a clock root gives its switching to the clock network
def split_power(master, clock_out, internal, switching, leakage):
    group = group_of(master, clock_out)
    if group == "pads" and clock_out:
        return [("pads", internal + leakage), ("clock network", switching)]
    return [(group, internal + switching + leakage)]


def units_of(netlist):
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
    masters = cell_table.read_lefs([platform + "/sg13g2_stdcell.lef", platform + "/sg13g2_io.lef",
                                    platform + "/bondpad_70x70.lef",
                                    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
                                    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"])
    instances = cell_table.read_netlist(netlist, masters)
    return instances, cell_table.attribute(instances, masters)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def report(args):
    check_windows(args.windows)
    clock, interval, windows = read_windows(args.windows)
    instances, label = units_of(args.netlist)
    units = list(cell_table.ORDER)

    by_group, by_unit, coverage, unknown = {}, {}, {}, {}
    power_rows = {}
    for name in windows:
        unknown[name] = unknown_nets(os.path.join(args.activity_dir, f"{name}.act"))
        header, rows = read_power(os.path.join(args.power_dir, f"{name}.tsv"))
        power_rows[name] = rows
        coverage[name] = header
        groups = dict.fromkeys(GROUPS, 0.0)
        unit_power = dict.fromkeys(units, 0.0)
        for instance, (master, clock_out, internal, switching, leakage) in rows.items():
            for group, watts in split_power(master, clock_out, internal, switching, leakage):
                groups[group] += watts * 1e3
            unit = label.get(instance) or cell_table.unit_of(instance) or "not attributed"
            unit_power[unit] += (internal + switching + leakage) * 1e3
        by_group[name], by_unit[name] = groups, unit_power
        unattributed = [instance for instance, row in rows.items() if instance not in instances and sum(row[2:]) > 0]
        if len(unattributed) > 0.01 * len(rows):
            fail(f"{len(unattributed)} instances of the layout, such as {unattributed[0]}, are not in {args.netlist}")

    # the printed windows stand for their whole phases in the interval average
    weights = {name: row[3] for name, row in windows.items()}
    if sum(weights.values()) != interval:
        fail(f"the phases add up to {sum(weights.values())} cycles, the interval to {interval}")
    average = lambda table, key: sum(table[name][key] * weights[name] for name in windows) / interval

    lines = [f"Layout {args.db}, parasitics {args.spef}, typical corner (1.20 V, 25 C), activity of the "
             f"workload test's solve {args.solve} on the netlist without delays. The build and feedback windows "
             f"are those that the test prints, and each stands for its whole phase in the interval average. "
             f"A phase of the sequencer's states starts a quarter period before the edge that loads its first "
             f"state. A pad that drives a clock root gives its switching power to the clock network.", ""]
    period = clock[1]
    lines += list_table(
        f"Windows of solve {args.solve}, core clock {period / 1000:.3f} ns",
        ["phase", "window (ns)", "phase from the states (ns)", "window cycles", "phase cycles", "annotated pins",
         "nets unknown throughout", "nets unknown in part"],
        [[TITLES[name], f"{start / 1000:.3f} to {end / 1000:.3f}",
          f"{phase_start / 1000:.3f} to {phase_end / 1000:.3f}", f"{cycles:,}", f"{phase:,}",
          f"{100 * coverage[name]['annotated_pins'] / coverage[name]['leaf_pins']:.1f}% of "
          f"{coverage[name]['leaf_pins']:,.0f}", f"{unknown[name][0]:,}", f"{unknown[name][1]:,}"]
         for name, (start, end, cycles, phase, phase_start, phase_end) in windows.items()] +
        [["CIR interval", "", "", "", f"{interval:,}", "", "", ""]])

    header = ["phase"] + GROUPS + ["total"]
    rows = []
    for name in windows:
        values = [by_group[name][group] for group in GROUPS]
        rows.append([TITLES[name]] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    values = [average(by_group, group) for group in GROUPS]
    rows.append(["interval average"] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    lines += list_table("Power by phase and group (mW)", header, rows)

    header = ["unit"] + [TITLES[name] for name in windows] + ["interval average"]
    rows = []
    for unit in units + ["total"]:
        if unit == "total":
            values = [sum(by_unit[name].values()) for name in windows]
            mean = sum(average(by_unit, key) for key in units)
        else:
            values = [by_unit[name][unit] for name in windows]
            mean = average(by_unit, unit)
            if not any(values):
                continue
        rows.append([unit] + [f"{value:.3f}" for value in values] + [f"{mean:.3f}"])
    lines += list_table("Power by unit and phase (mW)", header, rows)

    if args.reference:
        if not args.reference_window:
            fail("a reference table needs the window that it was taken in")
        lines += cross_check(args.reference, args.reference_window, power_rows[args.reference_window])

    # phase totals against their own limits
    over = []
    checks = []
    for name, limit in args.max_mw:
        total = sum(by_group[name].values())
        checks.append(f"{TITLES[name]} {total:.3f} mW (at most {limit:.1f})")
        print(f"{TITLES[name]}: {total:.3f} mW, limit {limit:.1f} mW")
        if total > limit:
            over.append(f"the {TITLES[name]} draws {total:.3f} mW, over its limit of {limit:.1f} mW")
    if checks:
        lines += [f"Limits by phase: {', '.join(checks)}.", ""]

    text = "\n".join(lines)
    open(args.out, "w").write(text + "\n")
    if over:
        fail("; ".join(over))


# one window against another per-instance table of the same layout and window, both taken by
# this script's groups
def cross_check(path, window, rows):
    reference = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("\t")
        if not line or words[0] == "instance":
            continue
        if len(words) != 6:
            fail(f"{path}: line {number} not understood: {line}")
        try:
            reference[words[0].replace("\\", "")] = (words[1], *(float(word) for word in words[2:5]))
        except ValueError:
            fail(f"{path}: line {number} not understood: {line}")
    groups_ours, groups_theirs = dict.fromkeys(GROUPS, 0.0), dict.fromkeys(GROUPS, 0.0)
    parts_ours, parts_theirs = [0.0, 0.0, 0.0], [0.0, 0.0, 0.0]
    missing = 0
    for instance, (master, clock_out, internal, switching, leakage) in rows.items():
        for group, watts in split_power(master, clock_out, internal, switching, leakage):
            groups_ours[group] += watts * 1e3
        parts_ours = [a + b * 1e3 for a, b in zip(parts_ours, (internal, switching, leakage))]
        if instance not in reference:
            missing += 1
            continue
        _, internal, switching, leakage = reference[instance]
        for group, watts in split_power(master, clock_out, internal, switching, leakage):
            groups_theirs[group] += watts * 1e3
        parts_theirs = [a + b * 1e3 for a, b in zip(parts_theirs, (internal, switching, leakage))]
    extra = len(set(reference) - set(rows))
    total_ours, total_theirs = sum(groups_ours.values()), sum(groups_theirs.values())
    rows_out = [[group, f"{groups_ours[group]:.3f}", f"{groups_theirs[group]:.3f}",
                 f"{groups_ours[group] - groups_theirs[group]:+.3f}"] for group in GROUPS]
    rows_out += [[part, f"{ours:.3f}", f"{theirs:.3f}", f"{ours - theirs:+.3f}"]
                 for part, ours, theirs in zip(("internal", "switching", "leakage"), parts_ours, parts_theirs)]
    rows_out.append(["total", f"{total_ours:.3f}", f"{total_theirs:.3f}",
                     f"{total_ours - total_theirs:+.3f} ({100 * (total_ours / total_theirs - 1):+.2f}%)"])
    lines = list_table(f"{TITLES[window].capitalize()} against {os.path.basename(path)} (mW)",
                       ["group or part", "this script", "reference", "difference"], rows_out)
    lines.append(f"{missing} instances of the layout are not in the reference, and {extra} of the reference "
                 f"not in the layout.")
    lines.append("")
    return lines


def phase_limit(text):
    name, _, value = text.partition("=")
    try:
        limit = float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: PHASE=MW expected")
    if name not in TITLES:
        raise argparse.ArgumentTypeError(f"{text}: no phase {name}")
    return name, limit


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("windows", help="phase windows from the full run's log")
    command.add_argument("--log", required=True)
    command.add_argument("--solve", type=int, default=1)
    command.add_argument("--tolerance-cycles", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=write_windows)

    command = commands.add_parser("activity", help="one window's SAIF as a table of nets")
    command.add_argument("--saif", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--reference-log")
    command.add_argument("--windows", required=True)
    command.add_argument("--window", required=True, choices=list(TITLES))
    command.add_argument("--scope", default="dfe_chip_tb/dut")
    command.add_argument("--out", required=True)
    command.set_defaults(run=convert_activity)

    command = commands.add_parser("report", help="tables by phase, group and unit")
    command.add_argument("--windows", required=True)
    command.add_argument("--power-dir", required=True)
    command.add_argument("--activity-dir", required=True)
    command.add_argument("--db", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--solve", type=int, default=1)
    command.add_argument("--reference")
    command.add_argument("--reference-window", choices=list(TITLES))
    command.add_argument("--max-mw", type=phase_limit, action="append", default=[])
    command.add_argument("--out", required=True)
    command.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
