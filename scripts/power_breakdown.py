#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power of a layout by unit and cell
# ============================================================================

import argparse
import collections
import gzip
import json
import pathlib
import re
import shlex
import sys
import textwrap
import tomllib


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Units of the design
# ----------------------------------------------------------------------------
# Register groups are named without bit indices and without the synthesis
# suffix ($_DFF_P_ and the like). The first pattern that matches gives the unit.

REGISTER_UNITS = [
    (r"ingress\..*", "ingress"),
    (r"engine\..*", "miss engine"),
    (r"pipe\.(pc_(plane0|plane1|select|state|clear)_q|dec_(row_q|row_[01]_q|column|select_q|use_plane_q|fill_q))", "decode lanes"),
    (r"pipe\.(g_select\.forward(_any)?_q|(pc|mrg|pd|evl)_forward_q|mrg_forward_4_q|(pc|mrg|pd|evl|fit)_prev_spill_q)", "merge"),
    (r"pipe\.(fpc_plane_[ab]_q|evl_row_q|evl_column|gather_match_[ab]_q)", "fitter lanes"),
    (r"pipe\.(fit_match_[ab]_q|gather_plane_[ab]_q|out_(state|clear_index|plane0|plane1|select|spill|partial_q|byte_mask))", "fit decide"),
    (r"pipe\..*", "tile pipe"),
    (r"registers\..*", "register file"),
    (r"statistics\..*", "statistics"),
    (r"(tag_ram|entry_ram_\d)\..*", "SRAM macros"),
    (r"spare_.*", "spare cells"),
    (r"(core_reset_sync|axi_reset_sync)\..*|[^.]+", "top level"),
]

# Logic is charged to the unit of the register that it feeds. These stage
# registers are loaded by another unit's logic, which is charged to that unit.
WRITER_UNITS = [
    (r"pipe\.mrg_depth_q", "decode lanes"),
    (r"pipe\.pair_depth_q", "merge"),
    (r"pipe\.(in_(depth|cover|tile)_q|entry_read_(set|way))", "ingress"),
    (r"pipe\.(fpc_plane_[ab]_q|pc_(plane0|plane1|select|state|clear)_q)", "tile pipe"),
]

UNIT_ORDER = ["ingress", "miss engine", "decode lanes", "merge", "fitter lanes", "fit decide", "tile pipe",
              "register file", "statistics", "spare cells", "top level", "clock tree", "SRAM macros", "other"]

KIND_ORDER = ["flops", "clock gates", "clock-tree buffers", "hold buffers", "repair and port buffers",
              "ECO cells", "scan-in buffers", "spare cells", "synthesized logic", "other cells", "SRAM macros",
              "fill and taps"]

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]


def group_name(instance):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", instance))


def unit_of(name, table):
    for pattern, unit in table:
        if re.fullmatch(pattern, name):
            return unit
    return None


def kind_of(name, cell, group, macros):
    if cell in macros:
        return "SRAM macros"
    if name.startswith("spare_"):
        return "spare cells"
    if group == "sequential":
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if group == "clock":
        return "clock-tree buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(place|rebuffer|split|wire|input|output|load_slew)\d", name):
        return "repair and port buffers"
    if name.startswith("eco"):
        return "ECO cells"
    if name.startswith("scan_in_buffer"):
        return "scan-in buffers"
    if re.fullmatch(r"_\d+_", name):
        return "synthesized logic"
    return "other cells"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"missing file {path}")
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Fault(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise Fault(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
    return rows


def read_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith(("GROUP", "CLOCK")):
            match = re.fullmatch(r"GROUP (\w+) (\S+)|CLOCK \S+ \S+ \d+", line)
            if not match:
                raise Fault(f"{path}:{number}: cannot parse: {line[:80]}")
            if match[1]:
                groups[match[2]] = match[1]
        finished |= line == "SCRIPT FINISHED"
    if not finished:
        raise Fault(f"{path}: the timer did not finish")
    return groups


def script_value(path, key):
    match = re.search(rf"^set ::so::{key} (.*)$", need(path).read_text(), re.M)
    if not match:
        raise Fault(f"{path}: no ::so::{key}")
    return re.findall(r'"([^"]+)"', match[1])


def local(path, folder):
    # A copied power folder keeps its own macro views under the same names.
    path = pathlib.Path(path)
    return path if path.is_file() else need(folder / path.name)


def read_liberty(paths, cells):
    """{cell: {pin: (direction, is_clock, clock energy in pJ)}} for the cells in use."""
    pins = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
                       r'|\bclock\s*:\s*"?(true)|\b(rise|fall)_power\s*\([^)]*\)\s*\{[^{}]*?values\s*\(\s*"\s*([-\d.eE+]+)')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            if match[1] == "cell":
                cell = match[2] if match[2] in cells else None
                pin = None
                if cell:
                    pins.setdefault(cell, {})
            elif cell is None:
                continue
            elif match[1]:
                if match[1] == "bus" or "[" not in match[2]:
                    pin = match[2]
                    pins[cell].setdefault(pin, ["input", False, []])
            elif pin is None:
                continue
            elif match[3]:
                pins[cell][pin][0] = match[3]
            elif match[4]:
                pins[cell][pin][1] = True
            elif match[5] and pins[cell][pin][1]:
                pins[cell][pin][2].append(float(match[6]))
    if missing := sorted(cells - pins.keys()):
        raise Fault(f"no Liberty for {', '.join(missing[:5])}")
    return pins


def read_netlist(path):
    """{instance: (cell, [(pin, [nets])])}, in a flat structural netlist."""
    instances = {}
    text = need(path).read_text()
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise Fault(f"{path}: does not end with endmodule")
    connection = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)")
    for number, statement in enumerate(statements[:-1]):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Fault(f"{path}: statement {number + 1} cannot be parsed: {statement[:80]}")
        body, at, pins = match[3].strip(), 0, []
        while at < len(body):
            part = connection.match(body, at)
            if not part:
                raise Fault(f"{path}: connection of {match[2]} cannot be parsed: {body[at:at + 80]}")
            nets = [net.strip().lstrip("\\").strip() for net in part[2].strip("{}").split(",")]
            pins.append((part[1], [net for net in nets if net and not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ]+", net)]))
            at = part.end()
        instances[match[2].lstrip("\\")] = (match[1], pins)
    return instances


def read_activity(path, wanted):
    """{pin: (toggles per second, share of time high)} for the pins in wanted."""
    found = {}
    line_format = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            match = line_format.fullmatch(line.rstrip("\n"))
            if not match:
                raise Fault(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
            key = match[1].replace("\\", "")
            if key in wanted:
                found[key] = (float(match[2]), float(match[3]))
    return found


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, align):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if side == "r" else value.ljust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}"


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Break the sign-off workload power of a layout down by unit and cell.")
    parser.add_argument("--power", required=True, help="power folder of the sign-off run")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", default="signoff/menkar_zc.limits.toml", help="file with the power.macro_mw table")
    parser.add_argument("--activity", help="activity script of the run (default: the one that power.tcl sources)")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the text")
    parser.add_argument("--layout", required=True, help="name of the layout, for the text")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.power)

    # Inputs
    report = json.loads(need(arguments.report).read_text())
    figures = report.get("figures", {})
    total_text = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                       if item.get("name") == "total"), "")
    setting = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not setting or "power_mw" not in figures:
        raise Fault(f"{arguments.report}: no power figures or workload of the power check")
    workload, mode, corner = setting.groups()

    macro_mw = tomllib.loads(need(arguments.limits).read_text()).get("power", {}).get("macro_mw", {})
    rows = read_instances(folder / "instances.tsv")
    groups = read_groups(folder / "clocks.log")
    netlist = read_netlist(arguments.netlist)
    libraries = [local(path, folder) for path in script_value(folder / "power.tcl", "libs")]
    activity_path = arguments.activity or script_value(folder / "power.tcl", "annotate")[0]

    if missing := sorted(netlist.keys() - rows.keys()):
        raise Fault(f"instances.tsv lacks {len(missing)} instances of the netlist, such as {missing[0]}")
    physical = rows.keys() - netlist.keys()
    if busy := [name for name in physical if rows[name][4] != 0.0]:
        raise Fault(f"{len(busy)} instances with power are not in the netlist, such as {busy[0]}")
    cells_used = {cell for cell, _ in netlist.values()}
    liberty = read_liberty(libraries, cells_used)

    # Groups as sign-off forms them
    macros = set(macro_mw)
    group = {}
    watts = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group[name] = "macro" if cell in macros else groups.get(name, "combinational")
        watts[name] = total + (macro_mw[cell] / 1e3 if cell in macros else 0.0)
    total = sum(watts.values())
    by_group = collections.Counter()
    for name, value in watts.items():
        by_group[group[name]] += value
    parts = [sum(row[index] for row in rows.values()) for index in (1, 2, 3)]

    checks = [("power_mw", total)] + [(f"{name}_power_mw", by_group[name]) for name in GROUPS]
    checks += [(f"{name}_power_mw", value) for name, value in zip(("internal", "switching", "leakage"), parts)]
    for figure, value in checks:
        expected = figures.get(figure)
        if expected is None or abs(value * 1e3 - expected) > max(1e-3 * abs(expected), 1e-6):
            raise Fault(f"{figure} is {value * 1e3:.4f} mW here and {expected} in the report")

    # Connectivity
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins:
            if pin not in liberty[cell]:
                raise Fault(f"{name}: pin {pin} of {cell} is not in its Liberty")
            for net in nets:
                if liberty[cell][pin][0] == "output":
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))

    def inputs(name):
        cell, pins = netlist[name]
        return [(pin, net) for pin, nets in pins if liberty[cell][pin][0] != "output" for net in nets]

    def outputs(name):
        cell, pins = netlist[name]
        return [net for pin, nets in pins if liberty[cell][pin][0] == "output" for net in nets]

    def is_clock_pin(name, pin):
        return liberty[netlist[name][0]][pin][1]

    registers = {name for name in netlist if group[name] == "sequential"}
    gates = {name for name in netlist if group[name] == "clock" and netlist[name][0].startswith("ICG")}
    tree = {name for name in netlist if group[name] == "clock"} - gates
    logic = {name for name in netlist if group[name] == "combinational"}

    own_unit = {}
    for name in registers:
        own_unit[name] = unit_of(group_name(name), REGISTER_UNITS) or "other"

    # Clock gate of each register, through the clock-tree buffers
    gate_of = {}

    def find_gate(net):
        passed = []
        while net not in gate_of:
            passed.append(net)
            source = drivers.get(net)
            if source in tree and len(inputs(source)) == 1:
                net = inputs(source)[0][1]
                continue
            gate_of[net] = source if source in gates else None
        for each in passed:
            gate_of[each] = gate_of[net]
        return gate_of[net]

    register_gate = {}
    for name in registers:
        clocks = [net for pin, net in inputs(name) if is_clock_pin(name, pin)]
        register_gate[name] = find_gate(clocks[0]) if clocks else None

    gated = collections.defaultdict(collections.Counter)
    for name, gate in register_gate.items():
        if gate:
            gated[gate][own_unit[name]] += 1
    gate_unit = {}
    for gate in gates:
        if gated[gate]:
            gate_unit[gate] = max(sorted(gated[gate]), key=gated[gate].get)
        else:
            gate_unit[gate] = unit_of(group_name(gate), REGISTER_UNITS) or "other"

    # Logic by the nearest register in its fan-out
    sink_unit = {}
    for name in registers:
        sink_unit[name] = unit_of(group_name(name), WRITER_UNITS) or own_unit[name]
    for name in gates:
        sink_unit[name] = gate_unit[name]

    label = {}
    reach = {}
    votes = collections.defaultdict(collections.Counter)
    for name, unit in sink_unit.items():
        for pin, net in inputs(name):
            source = drivers.get(net)
            if source in logic and not is_clock_pin(name, pin):
                votes[source][(unit, pin)] += 1
    while votes:
        settled = {name: max(sorted(ballot), key=ballot.get) for name, ballot in votes.items()}
        label.update((name, choice[0]) for name, choice in settled.items())
        reach.update((name, choice[1]) for name, choice in settled.items())
        votes = collections.defaultdict(collections.Counter)
        for name, choice in settled.items():
            for pin, net in inputs(name):
                source = drivers.get(net)
                if source in logic and source not in label:
                    votes[source][choice] += 1
    by_fanout = len(label)

    # Then by the nearest register or placed logic in its fan-in
    votes = collections.defaultdict(collections.Counter)
    for name in list(registers) + list(label):
        unit = own_unit.get(name) or label[name]
        for net in outputs(name):
            for target, pin in sinks[net]:
                if target in logic and target not in label:
                    votes[target][unit] += 1
    while votes:
        settled = {name: max(sorted(ballot), key=ballot.get) for name, ballot in votes.items()}
        label.update(settled)
        reach.update((name, "port or macro") for name in settled)
        votes = collections.defaultdict(collections.Counter)
        for name, unit in settled.items():
            for net in outputs(name):
                for target, pin in sinks[net]:
                    if target in logic and target not in label:
                        votes[target][unit] += 1
    by_fanin = len(label) - by_fanout
    unplaced = [name for name in logic if name not in label]

    # Sums by unit
    unit_flops = collections.Counter()
    unit_count = collections.Counter()
    unit_logic = collections.Counter()
    unit_clock = collections.Counter()
    unit_macros = collections.Counter()
    unit_buffers = {"hold buffers": collections.Counter(), "repair and port buffers": collections.Counter()}
    for name in netlist:
        if name in registers:
            unit_flops[own_unit[name]] += watts[name]
            unit_count[own_unit[name]] += 1
        elif name in gates:
            unit_clock[gate_unit[name]] += watts[name]
        elif name in tree:
            unit_clock["clock tree"] += watts[name]
        elif group[name] == "macro":
            unit_macros["SRAM macros"] += watts[name]
        else:
            unit_logic[label.get(name, "other")] += watts[name]
            kind = kind_of(name, netlist[name][0], group[name], macros)
            if kind in ("hold buffers", "repair and port buffers"):
                unit_buffers[kind][label.get(name, "other")] += watts[name]
    for name in physical:
        unit_logic["other"] += watts[name]
    unplaced_watts = sum(watts[name] for name in unplaced)

    # Sums by kind
    kind_count = collections.Counter()
    kind_parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, _) in rows.items():
        kind = kind_of(name, cell, group[name], macros)
        kind_count[kind] += 1
        for index, value in enumerate((internal, switching, leakage, watts[name])):
            kind_parts[kind][index] += value
    hold_reach = collections.Counter()
    for name in logic:
        if name.startswith("hold"):
            hold_reach[reach.get(name, "nothing")] += watts[name]

    # Activity of the gate enables and the macro clocks
    clock_pins = {}
    for name in netlist:
        if group[name] == "macro":
            clock_pins[name] = [pin for pin, _ in inputs(name) if is_clock_pin(name, pin)]
    wanted = {f"{gate}.ENA" for gate in gates} | {f"{name}.{pin}" for name, pins in clock_pins.items() for pin in pins}
    activity = read_activity(activity_path, wanted)

    # ------------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------------

    command = " ".join(["python3", "scripts/power_breakdown.py"] + [shlex.quote(argument) for argument in sys.argv[1:]])
    out = []
    say = out.append

    def prose(text):
        say(textwrap.fill(text, 78, break_on_hyphens=False))

    def heading(text):
        say(text)
        say("=" * len(text))
    say(f".. Generated by scripts/power_breakdown.py with: {command}")
    say(".. " + "=" * 75)
    say(f".. {pathlib.Path(arguments.output).name} : workload power of the {arguments.layout} layout by unit")
    say(".. " + "=" * 75)
    say("")
    title = f"Run: workload power of the {arguments.layout} layout"
    say("=" * len(title))
    say(title)
    say("=" * len(title))
    say("")
    heading("1 Run")
    say("")
    prose(f"The figures come from the power check of the sign-off run {arguments.run} on the {arguments.layout} "
        f"layout, with the activity of the workload run ({workload}) in the {mode} mode at the {corner} corner. "
        f"Each instance has the power that OpenSTA gives it in that check. Every macro has its Liberty power "
        f"from the fakeram views plus the fixed power.macro_mw addition of the specification, so the macro "
        f"figures are estimates." + (" Glitch power is left out, because the activity comes from a simulation "
        "without cell delays." if any("glitch" in note for note in report["checks"]["power"].get("notes", [])) else ""))
    say("")

    heading("2 Sign-off groups")
    say("")
    prose("The power of the sign-off groups, as the report of the run gives it, is listed in the following table.")
    say("")
    rows_out = [[name, f"{figures[name + '_power_mw']:.3f}", share(figures[name + "_power_mw"] / 1e3, total)] for name in GROUPS]
    rows_out.append(["sum", f"{sum(figures[name + '_power_mw'] for name in GROUPS):.3f}", "100.0"])
    rows_out.append(["power_mw", f"{figures['power_mw']:.3f}", ""])
    say(table(["Group", "mW", "%"], rows_out, "lrr"))
    prose(f"Internal, switching and leakage power add up to {sum(parts) * 1e3:.3f} mW, and the "
        f"{len(macros & cells_used)} kinds of macro add {sum(macro_mw[netlist[name][0]] for name in netlist if group[name] == 'macro'):.3f} mW "
        f"of power.macro_mw. Outside the macros the block draws {(total - by_group['macro']) * 1e3:.3f} mW.")
    say("")

    heading("3 Units")
    say("")
    prose(f"The power of each unit is listed in the following table. Flops are placed in a unit by their register "
        f"name (section 8). Each logic, hold or repair cell is charged to the unit of the nearest register or "
        f"clock-gate enable in its fan-out, by cell count and by majority on a tie ({by_fanout} cells). A "
        f"cell that reaches only ports or macros is charged to the nearest register or charged cell in its "
        f"fan-in ({by_fanin} cells). That left {len(unplaced)} cells with {unplaced_watts * 1e3:.3f} mW, "
        f"which are under 'other' with the instances that the netlist does not hold. The clock column holds "
        f"the clock gates, each charged to the unit of most of the flops that it clocks, and in the clock-tree "
        f"row the other cells of the clock network. The logic column includes the hold buffers and the "
        f"repair and port buffers, which are also given on their own.")
    say("")
    columns = [unit_flops, unit_logic, unit_clock, unit_macros]
    rows_out = []
    for unit in UNIT_ORDER:
        unit_total = sum(column[unit] for column in columns)
        buffers = [mw(unit_buffers[kind][unit]) for kind in unit_buffers]
        rows_out.append([unit, unit_count[unit] or "", mw(unit_flops[unit]), mw(unit_logic[unit]), *buffers,
                         *(mw(column[unit]) for column in columns[2:]), mw(unit_total), share(unit_total, total)])
    unit_sum = sum(sum(column.values()) for column in columns)
    buffers = [mw(sum(unit_buffers[kind].values())) for kind in unit_buffers]
    rows_out.append(["total", sum(unit_count.values()), mw(sum(unit_flops.values())), mw(sum(unit_logic.values())), *buffers,
                     *(mw(sum(column.values())) for column in columns[2:]), mw(unit_sum), share(unit_sum, total)])
    say(table(["Unit", "Flops", "Flops mW", "Logic mW", "Of it hold mW", "Of it repair mW", "Clock mW", "Macros mW", "Total mW", "%"],
              rows_out, "lrrrrrrrrr"))

    heading("4 Cell kinds")
    say("")
    behind = [name for name in tree if find_gate(inputs(name)[0][1])]
    if behind:
        tree_text = (f"Of the {len(tree)} clock-tree buffers, {len(behind)} lie behind a clock gate and draw "
                     f"{sum(watts[name] for name in behind) * 1e3:.3f} mW.")
    else:
        tree_text = f"No clock-tree buffer lies behind a clock gate, so all {len(tree)} toggle on every clock edge."
    prose(f"The power of each kind of cell is listed in the following table. The macro row includes the "
          f"power.macro_mw addition in the total only. {tree_text}")
    say("")
    rows_out = []
    for kind in KIND_ORDER:
        internal, switching, leakage, kind_total = kind_parts[kind]
        rows_out.append([kind, kind_count[kind], mw(internal), mw(switching), mw(leakage), mw(kind_total), share(kind_total, total)])
    sums = [sum(kind_parts[kind][index] for kind in KIND_ORDER) for index in range(4)]
    rows_out.append(["total", sum(kind_count.values()), *(mw(value) for value in sums), share(sums[3], total)])
    say(table(["Kind", "Count", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "%"], rows_out, "lrrrrrr"))
    prose("The hold buffers are listed in the following table by the pin of the nearest register that they lead to.")
    say("")
    rows_out = [[pin, mw(value)] for pin, value in sorted(hold_reach.items(), key=lambda item: -item[1])]
    say(table(["Pin reached", "mW"], rows_out, "lr"))

    heading("5 Macros")
    say("")
    prose("The power of each macro is listed in the following table. The clock column is the clock-pin energy of "
        "the Liberty view at the toggle rate of the clock pin in the workload, and is part of the internal power.")
    say("")
    rows_out = []
    macro_sums = [0.0] * 6
    for name in sorted(name for name in netlist if group[name] == "macro"):
        cell, internal, switching, leakage, _ = rows[name]
        clock = 0.0
        for pin in clock_pins[name]:
            energy = liberty[cell][pin][2]
            rate = activity.get(f"{name}.{pin}")
            if not energy or rate is None:
                raise Fault(f"no clock energy or clock activity for {name}.{pin}")
            clock += sum(energy) / len(energy) * 1e-12 * rate[0]
        values = [internal, clock, switching, leakage, macro_mw[cell] / 1e3, watts[name]]
        macro_sums = [left + right for left, right in zip(macro_sums, values)]
        rows_out.append([name, cell, *(mw(value) for value in values)])
    rows_out.append(["total", "", *(mw(value) for value in macro_sums)])
    say(table(["Instance", "Cell", "Internal mW", "Of it clock mW", "Switching mW", "Leakage mW", "macro_mw", "Total mW"],
              rows_out, "llrrrrrr"))

    heading("6 Register groups")
    say("")
    prose("The twenty register groups with the most power are listed in the following table. A group's clock gate "
        "is the ICG found by tracing each flop's clock pin back through the clock-tree buffers, named without "
        "its placement clone suffix. The enable column is the share of the workload in which the enable pin "
        "of those gates is high, averaged over the group's flops.")
    say("")
    register_groups = collections.defaultdict(list)
    for name in registers:
        register_groups[group_name(name)].append(name)
    ranked = sorted(register_groups.items(), key=lambda item: -sum(watts[name] for name in item[1]))
    rows_out = []
    for name, members in ranked[:20]:
        with_gate = [member for member in members if register_gate[member]]
        gate_names = sorted({register_gate[member].rsplit(".", 1)[0] for member in with_gate})
        duties = [activity[f"{register_gate[member]}.ENA"][1] for member in with_gate if f"{register_gate[member]}.ENA" in activity]
        gate_text = ", ".join(gate_names) if with_gate else "none"
        if with_gate and len(with_gate) < len(members):
            gate_text += f" ({len(with_gate)} flops)"
        enable = f"{100 * sum(duties) / len(duties):.1f}" if duties and len(duties) == len(with_gate) else ""
        rows_out.append([name, own_unit[members[0]], len(members), mw(sum(watts[member] for member in members)), gate_text, enable])
    say(table(["Register group", "Unit", "Flops", "mW", "Clock gate", "Enable %"], rows_out, "llrrlr"))
    free = collections.Counter()
    free_watts = collections.Counter()
    for name in registers:
        if not register_gate[name]:
            free[group_name(name)] += 1
            free_watts[group_name(name)] += watts[name]
    largest = sorted(free_watts, key=free_watts.get, reverse=True)[:3]
    prose(f"Of the {len(registers)} flops, {sum(free.values())} in {len(free)} register groups have no clock gate and draw "
        f"{sum(free_watts.values()) * 1e3:.3f} mW. The largest of them are "
        + ", ".join(f"{name} ({free[name]} flops, {free_watts[name] * 1e3:.3f} mW)" for name in largest) + ".")
    say("")

    heading("7 Clock gates")
    say("")
    prose("The clock gates of the RTL are listed in the following table, each with its placement clones, the flops "
        "that they clock, and the power of the gates and of those flops. The enable column is the share of the "
        "workload in which the enable is high, averaged over the clones.")
    say("")
    gate_rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, []])
    for gate in gates:
        entry = gate_rows[gate.rsplit(".", 1)[0]]
        entry[0] += 1
        entry[2] += watts[gate]
        if f"{gate}.ENA" in activity:
            entry[4].append(activity[f"{gate}.ENA"][1])
    for name, gate in register_gate.items():
        if gate:
            gate_rows[gate.rsplit(".", 1)[0]][1] += 1
            gate_rows[gate.rsplit(".", 1)[0]][3] += watts[name]
    rows_out = []
    for name, (clones, flops, gate_watts, flop_watts, duties) in sorted(
            gate_rows.items(), key=lambda item: -(item[1][2] + item[1][3])):
        enable = f"{100 * sum(duties) / len(duties):.1f}" if duties else ""
        rows_out.append([name, clones, flops, enable, mw(gate_watts), mw(flop_watts)])
    gate_sums = [sum(entry[index] for entry in gate_rows.values()) for index in range(4)]
    rows_out.append(["total", gate_sums[0], gate_sums[1], "", *(mw(value) for value in gate_sums[2:])])
    say(table(["Clock gate", "Clones", "Flops", "Enable %", "Gates mW", "Flops mW"], rows_out, "lrrrrr"))

    say("8 Register names of the units")

    say("=============================")
    say("")
    prose("The register groups of each unit, matched in this order, are listed in the following table. The first "
        "match wins.")
    say("")
    rows_out = [[unit, f"``{pattern}``"] for pattern, unit in REGISTER_UNITS]
    say(table(["Unit", "Register group (regular expression)"], rows_out, "ll"))
    prose("The logic that loads these stage registers is charged to another unit than the register itself, as "
        "listed in the following table.")
    say("")
    rows_out = [[f"``{pattern}``", unit] for pattern, unit in WRITER_UNITS]
    say(table(["Register group", "Logic charged to"], rows_out, "ll"))

    if abs(unit_sum - total) > 1e-3 * total or abs(sums[3] - total) > 1e-3 * total \
            or abs(macro_sums[5] - by_group["macro"]) > 1e-3 * max(by_group["macro"], 1e-12):
        raise Fault("the tables do not add up to the total")
    pathlib.Path(arguments.output).write_text("\n".join(out).rstrip("\n") + "\n")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"power_breakdown: {fault}")
