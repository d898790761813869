#!/usr/bin/env python3
"""Views of the kit update, written from the installed kit into build/kit_update."""
import argparse
import itertools
import pathlib
import re
import sys
import tempfile

PREFIX = "sky130_fd_sc_hd__"
BANNED_DRIVE = re.compile(PREFIX + r"(xor2|xnor2|xor3|xnor3|mux2|mux2i|mux4|fa)_1$")
BANNED_DELAY = re.compile(PREFIX + r"(dlygate|dlymetal)\w*$")
DELAY_ROOM = re.compile(PREFIX + r"clkdlybuf4s\d+_\d+$")
CAP_FACTORS = {"met1": 1.15, "met2": 1.15, "met3": 1.15, "met4": 1.15, "met5": 1.10}
CORNERS = {"tt": "tt_025C_1v80", "ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
# Delay cells are matched by their delay at the hold corner, for a 0.1 ns input slew into 5 fF
DELAY_CORNER = "ff"
DELAY_POINT = (0.1, 0.005)


class KitError(Exception):
    pass


# Liberty

def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    pattern = re.compile(r'[{}"]')
    position = start
    while True:
        match = pattern.search(text, position)
        if match is None:
            raise KitError("unbalanced braces in a Liberty group")
        position = match.end()
        if match.group() == '"':
            close = text.find('"', position)
            if close < 0:
                raise KitError("unclosed string in a Liberty group")
            position = close + 1
            continue
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return position


def subgroups(body, kind):
    """(name, body) of each group of a kind directly inside body."""
    found = []
    position = 0
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = pattern.search(body, position)
        if match is None:
            return found
        end = group_end(body, match.end() - 1)
        if match.group(1) == kind:
            found.append((match.group(2), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    """A simple attribute at the top of a group body, nested groups left out."""
    flat = []
    position = 0
    pattern = re.compile(r"\w+\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if match is None:
            flat.append(body[position:])
            break
        flat.append(body[position:match.start()])
        position = group_end(body, match.end() - 1)
    found = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', "".join(flat))
    return found.group(1).strip() if found else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text.replace("\\", " "))]


def read_liberty(path):
    text = path.read_text()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(' + PREFIX + r'\w+)"?\s*\)\s*\{', text):
        cells[match.group(1)] = (text, match.end() - 1)
    if not cells:
        raise KitError(f"{path}: no {PREFIX} cell")
    return cells


def cell_body(cells, name):
    text, start = cells[name]
    return text[start + 1:group_end(text, start) - 1]


def cell_pins(body):
    pins = {}
    for name, pin in subgroups(body, "pin"):
        direction = attribute(pin, "direction")
        if direction not in ("input", "output"):
            raise KitError(f"pin {name} has direction {direction}")
        pins[name] = (direction, attribute(pin, "function"), pin)
    return pins


# Boolean functions of Liberty, compared by truth table

def function_tokens(expression):
    tokens = re.findall(r"\w+|[!'&*|+^()]|\S", expression)
    for token in tokens:
        if not re.match(r"\w+$|[!'&*|+^()]$", token):
            raise KitError(f"cannot read function {expression}")
    return tokens


def evaluate(expression, values):
    tokens = function_tokens(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = not primary()
        elif token == "(":
            result = either()
            if take() != ")":
                raise KitError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            result = token == "1"
        elif re.match(r"\w+$", token):
            if token not in values:
                raise KitError(f"function {expression} names unknown pin {token}")
            result = values[token]
        else:
            raise KitError(f"cannot read function {expression}")
        while peek() == "'":
            take()
            result = not result
        return result

    def both():
        result = primary()
        while peek() is not None and (peek() in "&*!(" or re.match(r"\w+$", peek())):
            if peek() in "&*":
                take()
            right = primary()
            result = result and right
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = result != both()
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = exclusive() or result
        return result

    result = either()
    if position != len(tokens):
        raise KitError(f"cannot read function {expression}")
    return result


def truth_table(function, inputs):
    table = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table.append(evaluate(function, dict(zip(inputs, bits))))
    return table


def same_function(libraries, old, new):
    """Reason why new cannot replace old in every corner's Liberty, or None."""
    for corner, cells in libraries.items():
        for name in (old, new):
            if name not in cells:
                return f"{name} is not in the {corner} Liberty"
        old_pins = cell_pins(cell_body(cells, old))
        new_pins = cell_pins(cell_body(cells, new))
        if {pin: entry[0] for pin, entry in old_pins.items()} != {pin: entry[0] for pin, entry in new_pins.items()}:
            return f"pins differ in the {corner} Liberty"
        inputs = sorted(pin for pin, entry in old_pins.items() if entry[0] == "input")
        for pin, (direction, function, _) in old_pins.items():
            if direction != "output":
                continue
            other = new_pins[pin][1]
            if function is None or other is None:
                return f"output {pin} has no function in the {corner} Liberty"
            if truth_table(function, inputs) != truth_table(other, inputs):
                return f"output {pin} differs: {function} against {other}"
    return None


def interpolate(table, slew, load):
    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1))
    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        raise KitError("delay table does not match its indices")

    def bracket(index, value):
        for position in range(len(index) - 1):
            if value <= index[position + 1]:
                return position
        return len(index) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    x = (slew - index_1[row]) / (index_1[row + 1] - index_1[row])
    y = (load - index_2[column]) / (index_2[column + 1] - index_2[column])
    width = len(index_2)
    corner = [values[(row + i) * width + column + j] for i in (0, 1) for j in (0, 1)]
    return (corner[0] * (1 - x) * (1 - y) + corner[1] * (1 - x) * y + corner[2] * x * (1 - y)
            + corner[3] * x * y)


def buffer_delay(cells, name):
    """Mean of rise and fall delay from A to X at DELAY_POINT."""
    pins = cell_pins(cell_body(cells, name))
    delays = []
    for _, timing in subgroups(pins["X"][2], "timing"):
        for kind in ("cell_rise", "cell_fall"):
            for _, table in subgroups(timing, kind):
                delays.append(interpolate(table, *DELAY_POINT))
    if len(delays) != 2:
        raise KitError(f"{name}: expected one rise and one fall delay, found {len(delays)} tables")
    return sum(delays) / 2


def is_buffer(cells, name):
    pins = cell_pins(cell_body(cells, name))
    directions = sorted((pin, entry[0]) for pin, entry in pins.items())
    return directions == [("A", "input"), ("X", "output")] and truth_table(pins["X"][1], ["A"]) == [False, True]


# LEF

def lef_macros(path):
    sizes = {}
    name = None
    for line in path.read_text().splitlines():
        opened = re.match(r"MACRO\s+(\S+)", line)
        if opened:
            name = opened.group(1)
        size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if size and name:
            sizes[name] = float(size.group(1))
    if not sizes:
        raise KitError(f"{path}: no MACRO with a SIZE")
    return sizes


def routing_layers(path):
    """Routing layers of the technology LEF in order, with their default width."""
    layers = []
    name = None
    routing = False
    width = None
    for line in path.read_text().splitlines():
        opened = re.match(r"LAYER\s+(\S+)\s*$", line)
        if opened:
            name, routing, width = opened.group(1), False, None
            continue
        if name is None:
            continue
        if re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            routing = True
        found = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if found and width is None:
            width = float(found.group(1))
        if re.match(r"END\s+" + re.escape(name) + r"\s*$", line):
            if routing:
                if width is None:
                    raise KitError(f"{path}: routing layer {name} has no width")
                layers.append((name, width))
            name = None
    if not layers:
        raise KitError(f"{path}: no routing layer")
    return layers


def dont_use(path):
    """Cells that the platform's configuration adds to DONT_USE_CELLS."""
    names = set()
    collecting = False
    for line in path.read_text().splitlines():
        if re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=", line):
            collecting = True
        if collecting:
            names.update(re.findall(PREFIX + r"\w+", line))
            collecting = line.rstrip().endswith("\\")
    if not names:
        raise KitError(f"{path}: no DONT_USE_CELLS")
    return names


# Layer RC for the router and the estimates

def layer_rc(path):
    lines = []
    scaled = {}
    for line in path.read_text().splitlines():
        found = re.match(r"(set_layer_rc -layer (\S+) -capacitance )(\S+)( -resistance \S+)\s*$", line)
        if found and found.group(2) in CAP_FACTORS:
            layer = found.group(2)
            if layer in scaled:
                raise KitError(f"{path}: {layer} is set twice")
            capacitance = float(found.group(3)) * CAP_FACTORS[layer]
            scaled[layer] = (float(found.group(3)), capacitance)
            lines.append(f"{found.group(1)}{capacitance:.6e}{found.group(4)}")
        elif found or re.match(r"set_layer_rc -via \S+ -resistance \S+\s*$", line) \
                or re.match(r"set_wire_rc -(signal|clock) -layer \S+\s*$", line):
            lines.append(line.strip())
        elif line.strip() and not line.lstrip().startswith("#"):
            raise KitError(f"{path}: line not understood: {line}")
    missing = sorted(set(CAP_FACTORS) - set(scaled))
    if missing:
        raise KitError(f"{path}: no set_layer_rc for {', '.join(missing)}")
    return lines, scaled


# Extraction rules of OpenRCX
# Each table row is distance, coupling, fringe and resistance per unit length of a wire on the
# table's own layer (Metal N, the Nth routing layer of the technology). RESOVER tables hold only
# resistance, with two widths in the first columns, and stay as they are.

HEADER = [r"Extraction Rules for OpenRCX$", r"DIAGMODEL (ON|OFF)$", r"LayerCount \d+$", r"DensityRate [\d. ]+$",
          r"DensityModel \d+$"]
TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?$")
GROUP = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")


def scale_rules(path, layers):
    """The rules' text with met1..met5 capacitances scaled, and the counts per layer."""
    lines = path.read_text().splitlines()
    names = {index + 1: name for index, (name, _) in enumerate(layers)}
    widths = {index + 1: width for index, (_, width) in enumerate(layers)}
    counts = {name: [0, 0] for name, _ in layers}
    out = []
    number = 0

    def fail(text):
        raise KitError(f"{path.name} line {number + 1}: {text}")

    layer_count = None
    while number < len(lines):
        line = lines[number].strip()
        table = TABLE.match(line)
        if table:
            metal = int(table.group(1))
            if metal not in names:
                fail(f"Metal {metal} is not a routing layer of the technology")
            out.append(lines[number])
            number += 1
            head = re.match(r"DIST count (\d+) width ([\d.]+)$", lines[number].strip()) if number < len(lines) else None
            if head is None:
                fail("expected DIST count N width W")
            if abs(float(head.group(2)) - widths[metal]) > 1e-6:
                fail(f"Metal {metal} has width {head.group(2)}, and {names[metal]} is {widths[metal]} wide")
            out.append(lines[number])
            number += 1
            rows = int(head.group(1))
            factor = CAP_FACTORS.get(names[metal]) if table.group(2) != "RESOVER" else None
            for _ in range(rows):
                fields = lines[number].split() if number < len(lines) else []
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    values = []
                if len(values) != 4:
                    fail("expected four numbers")
                if factor is not None:
                    values[1] *= factor
                    values[2] *= factor
                    out.append(" ".join(f"{value:.8g}" for value in values))
                    counts[names[metal]][1] += 2
                else:
                    out.append(lines[number])
                number += 1
            if number >= len(lines) or lines[number].strip() != "END DIST":
                fail(f"expected END DIST after {rows} rows")
            if factor is not None:
                counts[names[metal]][0] += 1
            out.append(lines[number])
            number += 1
            continue
        if GROUP.match(line):
            out.append(lines[number])
            number += 1
            width = re.match(r"WIDTH Table \d+ entries:(\s+[\d.]+)*\s*$", lines[number].strip()) if number < len(lines) else None
            if width is None:
                fail("expected WIDTH Table")
        elif any(re.match(pattern, line) for pattern in HEADER) or line == "" or re.match(r"END DensityModel \d+$", line):
            if line.startswith("LayerCount"):
                layer_count = int(line.split()[1])
        else:
            fail(f"not understood: {line}")
        out.append(lines[number])
        number += 1

    if layer_count != len(layers):
        raise KitError(f"{path.name}: LayerCount {layer_count}, and the technology has {len(layers)} routing layers")
    for name in CAP_FACTORS:
        if name not in counts:
            raise KitError(f"{path.name}: {name} is not a routing layer of the technology")
        if counts[name][0] == 0:
            metal = [index for index, layer in names.items() if layer == name][0]
            raise KitError(f"{path.name}: no capacitance table for {name} (Metal {metal})")
    return "\n".join(out) + "\n", counts


# Masters

def masters(libraries, sizes, platform_dont_use):
    reference = libraries["tt"]
    banned = sorted(name for name in reference if BANNED_DRIVE.match(name) or BANNED_DELAY.match(name))
    if not banned:
        raise KitError("no banned master in the Liberty")
    for name in banned:
        for corner, cells in libraries.items():
            if name not in cells:
                raise KitError(f"{name} is not in the {corner} Liberty")
        if name not in sizes:
            raise KitError(f"{name} is not in the platform's LEF")
    allowed = [name for name in reference if name not in banned and name not in platform_dont_use and name in sizes]

    # The placement left each delay cell room for the widest clkdlybuf4s cell
    room = max(sizes[name] for name in allowed if DELAY_ROOM.match(name))
    replacements = {}
    notes = {}
    for name in banned:
        if BANNED_DRIVE.match(name):
            new = name[:-2] + "_2"
            if new not in allowed:
                raise KitError(f"{new} is not an allowed master")
            reason = same_function(libraries, name, new)
            if reason:
                raise KitError(f"{new} cannot replace {name}: {reason}")
            replacements[name] = new
            notes[name] = f"{sizes[name]:.2f} to {sizes[new]:.2f} um"
            continue
        if not is_buffer(reference, name):
            raise KitError(f"{name} is not a buffer")
        target = buffer_delay(libraries[DELAY_CORNER], name)
        choices = []
        for new in allowed:
            if sizes[new] <= room and is_buffer(reference, new) and same_function(libraries, name, new) is None:
                choices.append((abs(buffer_delay(libraries[DELAY_CORNER], new) - target), new))
        if not choices:
            raise KitError(f"no allowed buffer fits in {room} um for {name}")
        _, new = min(choices)
        replacements[name] = new
        notes[name] = f"{target:.3f} ns, {new} {buffer_delay(libraries[DELAY_CORNER], new):.3f} ns at {DELAY_CORNER}"
    return banned, replacements, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path, help="the kit's sky130_fd_sc_hd Liberty folder")
    parser.add_argument("--platform-dir", required=True, type=pathlib.Path, help="the flow's sky130hd platform")
    parser.add_argument("--rules-dir", required=True, type=pathlib.Path, help="the kit's OpenRCX rules folder")
    parser.add_argument("--rules", nargs="+", default=["max", "nom", "min"], help="rules corners to scale")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        layers = routing_layers(args.platform_dir / "lef" / "sky130_fd_sc_hd.tlef")
        outputs = {}
        summary = []
        for corner in args.rules:
            name = f"rules.openrcx.sky130A.{corner}.calibre"
            text, counts = scale_rules(args.rules_dir / name, layers)
            outputs[name] = text
            summary.append(f"kit update: {name}: " + ", ".join(
                f"{layer} {counts[layer][0]} tables {counts[layer][1]} values x{CAP_FACTORS[layer]:.2f}"
                for layer in CAP_FACTORS) + f", {layers[0][0]} and resistance tables unchanged")

        rc_lines, scaled = layer_rc(args.platform_dir / "setRC.tcl")
        outputs["layer_rc.tcl"] = "\n".join(
            ["# Layer RC of the kit update: the platform's setRC.tcl with the capacitance of met1 to met4",
             "# times 1.15 and of met5 times 1.10. Written by flow/kit_update.py, not to be edited."] + rc_lines) + "\n"
        summary.append("kit update: layer_rc.tcl: " + ", ".join(
            f"{layer} {before:.4e} to {after:.4e} pF/um" for layer, (before, after) in scaled.items()))

        libraries = {corner: read_liberty(args.lib_dir / f"{PREFIX}{lib}.lib") for corner, lib in CORNERS.items()}
        sizes = lef_macros(args.platform_dir / "lef" / "sky130_fd_sc_hd_merged.lef")
        banned, replacements, notes = masters(libraries, sizes, dont_use(args.platform_dir / "config.mk"))
        source = "Written by flow/kit_update.py from the kit's Liberty, not to be edited."
        outputs["banned_masters.txt"] = "\n".join(
            ["# Masters that the kit update bans. " + source] + banned) + "\n"
        outputs["replacements.txt"] = "\n".join(
            ["# banned allowed. " + source] + [f"{name} {replacements[name]}" for name in banned]) + "\n"
        for name in banned:
            summary.append(f"kit update: {name} -> {replacements[name]} ({notes[name]})")
        summary.append(f"kit update: {len(banned)} banned masters, each with a replacement")
    except (KitError, OSError) as error:
        print(f"FAIL kit update: {error}")
        return 1

    # Every file is written only once all of them were made
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        with tempfile.NamedTemporaryFile("w", dir=args.out, delete=False) as handle:
            handle.write(text)
        pathlib.Path(handle.name).chmod(0o644)
        pathlib.Path(handle.name).replace(args.out / name)
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
