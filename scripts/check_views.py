#!/usr/bin/env python3
"""Checks rtoh's hand-off views against the port list of module rtoh in the RTL."""

import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
VIEWS = ["gds", "lef", "netlist", "liberty", "spef", "sdc"]
SUPPLIES = [("VDD", "power"), ("VSS", "ground")]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
ALLOW_PLACEMENT = False
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_data_check")


class Problem(Exception):
    pass


# RTL

def rtl_ports(path):
    """[(name, direction, msb, lsb)] of module rtoh, msb and lsb None for a scalar."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"\s*module\s+rtoh\b", line) is not None
                continue
            if re.match(r"\s*\);", line):
                break
            if not re.match(r"\s*(input|output|inout)\b", line):
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*,?\s*(//.*)?$", line)
            if not match:
                raise Problem(f"cannot read the port declaration '{line.strip()}'")
            direction, msb, lsb, name = match.group(1, 2, 3, 4)
            ports.append((name, direction,
                          None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not ports:
        raise Problem("no ports of module rtoh")
    return ports


def bits(ports):
    """[(bit name, direction)], buses from the first index written to the last."""
    result = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            result.append((name, direction))
            continue
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            result.append((f"{name}[{index}]", direction))
    return result


def compare(found, expected, ordered):
    """Problems between [(name, direction)] lists; the order counts only when asked."""
    problems = []
    found_directions = dict(found)
    expected_directions = dict(expected)
    if len(found_directions) != len(found):
        problems.append("a name is listed twice")
    for name, _ in expected:
        if name not in found_directions:
            problems.append(f"missing {name}")
    for name, _ in found:
        if name not in expected_directions:
            problems.append(f"{name} is not a port of the RTL")
    for name, direction in found:
        if name in expected_directions and direction != expected_directions[name]:
            problems.append(f"{name} is {direction}, the RTL has {expected_directions[name]}")
    if ordered and not problems:
        for position, (a, b) in enumerate(zip(found, expected)):
            if a[0] != b[0]:
                problems.append(f"order differs from the RTL at position {position + 1}: {a[0]} for {b[0]}")
                break
    return problems


# Netlist

def check_netlist(path, ports, supplies):
    with open(path) as handle:
        text = handle.read(4_000_000)
    match = re.search(r"\bmodule\s+rtoh\s*\((.*?)\);", text, re.S)
    if not match:
        raise Problem("no module rtoh")
    header = re.findall(r"[^\s,]+", match.group(1))
    declared = []
    widths = {}
    for statement in text[match.end():].split(";"):
        found = re.match(r"\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\S+)\s*$", statement)
        if not found:
            break
        direction, msb, lsb, name = found.groups()
        declared.append((name, direction))
        widths[name] = (None if msb is None else int(msb), None if lsb is None else int(lsb))
    expected = [(name, direction) for name, direction, _, _ in ports] + [(name, "inout") for name in supplies]
    problems = compare(declared, expected, True)
    if header != [name for name, _ in declared]:
        problems.append("the module header and the declarations list different ports or orders")
    for name, _, msb, lsb in ports:
        if name in widths and widths[name] != (msb, lsb):
            problems.append(f"{name} is [{widths[name][0]}:{widths[name][1]}], the RTL has [{msb}:{lsb}]")
    return problems, f"{len(declared)} ports, names, order, directions and ranges"


# LEF

def check_lef(path, ports):
    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", " ", handle.read()).split()
    try:
        start = next(index for index in range(len(tokens) - 1)
                     if tokens[index] == "MACRO" and tokens[index + 1] == "rtoh")
    except StopIteration:
        raise Problem("no MACRO rtoh") from None
    pins = []
    index = start + 2
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1] == "rtoh":
            break
        if token != "PIN":
            index += 1
            continue
        name = tokens[index + 1]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "layers": set()}
        index += 2
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] in ("DIRECTION", "USE"):
                pin[tokens[index].lower()] = tokens[index + 1]
            elif tokens[index] == "LAYER":
                pin["layers"].add(tokens[index + 1])
            index += 1
        if index >= len(tokens):
            raise Problem(f"PIN {name} has no END")
        pins.append(pin)
        index += 2
    else:
        raise Problem("MACRO rtoh has no END")

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    found = [(pin["name"], (pin["direction"] or "none").lower()) for pin in signals]
    problems = compare(found, bits(ports), True)
    for name, use in SUPPLIES:
        if not any(pin["name"] == name and pin["use"] == use.upper() for pin in pins):
            problems.append(f"no supply pin {name} with USE {use.upper()}")
    layers = set().union(*(pin["layers"] for pin in signals)) if signals else set()
    if layers - SIGNAL_LAYERS:
        problems.append(f"signal pins on {', '.join(sorted(layers - SIGNAL_LAYERS))}, outside met1 to met4")
    return problems, (f"{len(signals)} signal pins, names, order and directions; supplies "
                      f"{', '.join(name for name, _ in SUPPLIES)}; signal pins on {', '.join(sorted(layers))}")


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            parent.attributes[name] = value(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return
        if following != "(":
            raise Problem(f"unexpected '{following}' after {name}")
        end = tokens.index(")", position)
        arguments = [value(token) for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.children.append(group)
        elif tokens[position] == ";":
            position += 1

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    return root


def check_liberty(path, ports, corner):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    libraries = [group for group in library.children if group.kind == "library"]
    if len(libraries) != 1:
        raise Problem(f"{len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library.children if group.kind == "cell" and group.arguments == ["rtoh"]]
    if len(cells) != 1:
        raise Problem("no cell rtoh")
    cell = cells[0]
    problems = []
    if library.arguments != [f"rtoh_{corner}"]:
        problems.append(f"library is named {library.arguments}, expected rtoh_{corner}")
    if "placement parasitics" in library.attributes.get("comment", "") and not ALLOW_PLACEMENT:
        problems.append("made with placement parasitics, for development only")
    types = {group.arguments[0]: group.attributes for group in library.children if group.kind == "type"}

    found = []
    ranges = {}
    arcs = 0
    for group in cell.children:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.arguments[0]
        found.append((name, group.attributes.get("direction", "none")))
        if group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type"), {})
            ranges[name] = (int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1)))
        else:
            ranges[name] = (None, None)
        members = [group] + [child for child in group.children if child.kind == "pin"]
        arcs += sum(1 for member in members for child in member.children if child.kind == "timing")
    problems += compare(found, [(name, direction) for name, direction, _, _ in ports], True)
    for name, _, msb, lsb in ports:
        if name in ranges and ranges[name] != (msb, lsb):
            problems.append(f"{name} has bits {ranges[name]}, the RTL has [{msb}:{lsb}]")
    supplies = {group.arguments[0]: group.attributes.get("pg_type") for group in cell.children
                if group.kind == "pg_pin"}
    for name, use in SUPPLIES:
        if supplies.get(name) != f"primary_{use}":
            problems.append(f"no pg_pin {name} of type primary_{use}")
    if not arcs:
        problems.append("no timing arcs")
    return problems, (f"{len(found)} pin and bus groups, names, order, directions and ranges; "
                      f"pg_pins {', '.join(supplies)}; {arcs} timing groups")


# SPEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def check_spef(path, ports):
    names = {}
    found = []
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
                continue
            if section == "nets":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = words[0]
                continue
            if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = unescape(words[1])
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                name = names.get(words[0], unescape(words[0]))
                found.append((name, {"I": "input", "O": "output", "B": "inout"}[words[1]]))
    if not found:
        raise Problem("no *PORTS section")
    problems = compare([port for port in found if port[0] not in dict(SUPPLIES)], bits(ports), False)
    if not nets:
        problems.append("no *D_NET")
    return problems, f"{len(found)} ports, names and directions (order not meaningful in SPEF); {nets} nets"


# SDC

def check_sdc(path, ports, mode):
    with open(path) as handle:
        lines = handle.read().split("\n")
    # Each command, and whether a comment block other than write_sdc's banners stands right above it
    commands = []
    block = []
    current = ""
    for line in lines:
        if not current and line.startswith("#"):
            block.append(line)
            continue
        current += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        if current.strip():
            reason = bool(block) and not any(re.fullmatch(r"#+", text.strip()) for text in block)
            commands.append((" ".join(current.split()), reason))
            block = []
        current = ""
    problems = []
    if "placement parasitics" in lines[0] and not ALLOW_PLACEMENT:
        problems.append("made with placement parasitics, for development only")
    if not any(command == "current_design rtoh" for command, _ in commands):
        problems.append("no current_design rtoh")
    port_names = {name for name, _ in bits(ports)} | {name for name, *_ in ports}
    for command, _ in commands:
        for name in re.findall(r"get_ports \{([^}]*)\}", command):
            for word in name.split():
                if word not in port_names:
                    problems.append(f"{word} is not a port of the RTL")
    for clock in ("line_clk", "ctrl_clk"):
        if not any(re.match(rf"create_clock -name {clock} .*\[get_ports \{{{clock}\}}\]$", command)
                   for command, _ in commands):
            problems.append(f"no clock {clock} on its port")
    value = {"func": "0", "shift": "1"}[mode]
    for pin in ("scan_en", "scan_mode"):
        if f"set_case_analysis {value} [get_ports {{{pin}}}]" not in (command for command, _ in commands):
            problems.append(f"no set_case_analysis {value} on {pin}")
    # A run of exceptions that differ only in the objects they name may share one reason
    exceptions = 0
    previous = None
    for command, commented in commands:
        shape = re.sub(r"\{[^}]*\}", "{}", command)
        if command.split()[0] in EXCEPTIONS:
            exceptions += 1
            if not commented and shape != previous:
                problems.append(f"no reason above '{command[:80]}'")
            previous = shape
        else:
            previous = None
    return problems, (f"{len(commands)} commands, ports of the RTL only, both clocks, case analysis "
                      f"{value} on scan_en and scan_mode, {exceptions} exceptions each with a reason")


# GDS

def check_gds(path):
    try:
        import klayout.db
    except ImportError:
        raise Problem("the klayout module is not available (run with PYTHON_EXE)") from None
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    problems = [] if tops == ["rtoh"] else [f"top cells {tops}, expected rtoh alone"]
    return problems, f"top cell {', '.join(tops)}, {layout.cells()} cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(__file__), "..", "rtl", "rtoh.v"))
    parser.add_argument("--views", nargs="+", choices=VIEWS, default=VIEWS)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--allow-placement", action="store_true",
                        help="accept timing views made with placement parasitics (development)")
    arguments = parser.parse_args()
    global ALLOW_PLACEMENT
    ALLOW_PLACEMENT = arguments.allow_placement

    try:
        ports = rtl_ports(arguments.rtl)
    except (OSError, Problem) as error:
        print(f"FAIL {arguments.rtl}: {error}")
        print("VIEWS FAIL")
        return 1
    print(f"RTL: module rtoh, {len(ports)} ports, {len(bits(ports))} bits")

    checks = []
    if "gds" in arguments.views:
        checks.append(("rtoh.gds", check_gds, ()))
    if "lef" in arguments.views:
        checks.append(("rtoh.lef", check_lef, (ports,)))
    if "netlist" in arguments.views:
        checks.append(("rtoh.v", check_netlist, (ports, [])))
        checks.append(("rtoh_pg.v", check_netlist, (ports, [name for name, _ in SUPPLIES])))
    if "liberty" in arguments.views:
        checks += [(f"rtoh_{corner}.lib", check_liberty, (ports, corner)) for corner in arguments.corners]
    if "spef" in arguments.views:
        checks += [(f"rtoh_{corner}.spef", check_spef, (ports,)) for corner in arguments.corners]
    if "sdc" in arguments.views:
        checks += [(f"rtoh_{mode}.sdc", check_sdc, (ports, mode)) for mode in arguments.modes]

    failed = 0
    for name, check, extra in checks:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problems, summary = ["missing"], ""
        elif os.path.getsize(path) == 0:
            problems, summary = ["empty"], ""
        else:
            try:
                problems, summary = check(path, *extra)
            except (OSError, UnicodeDecodeError, IndexError, ValueError, Problem) as error:
                problems, summary = [f"cannot read it: {error}"], ""
        if problems:
            failed += 1
            problems = list(dict.fromkeys(problems))
            for problem in problems[:20]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {name}: and {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {summary}")

    if ALLOW_PLACEMENT:
        print("note: timing views made with placement parasitics were accepted")
    left_out = [view for view in VIEWS if view not in arguments.views]
    if left_out or arguments.corners != CORNERS or arguments.modes != MODES:
        print(f"not checked: views {left_out or 'none'}, corners "
              f"{[corner for corner in CORNERS if corner not in arguments.corners] or 'none'}, modes "
              f"{[mode for mode in MODES if mode not in arguments.modes] or 'none'}")
    print(f"VIEWS {'FAIL' if failed else 'PASS'}: {len(checks) - failed} of {len(checks)} files pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
