"""Netlist, activity and verdict steps of tests/idle_power.sh.

stubs: lists the masters of the netlists that have no cell model, and writes an empty module for
each one whose instances have no connection (taps, fillers, decaps).
rename: copies a netlist for simulation with each name that starts with an underscore prefixed,
since Verilator dumps no such signal (its option that would stops on the bench's processes).
window: takes the dump of a start run off that of an end run and writes the SAIF of the window
onto the pins of the netlists' cells, for OpenSTA's read_saif.
ratio: sums the standard cells of power.tcl's tables and judges idle power against full load.
"""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def tokens(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(name, index):
    return f"{name}\\[{index}\\]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.vectors = {}
        self.instances = []


def read_netlist(path):
    """Modules of a structural netlist as OpenROAD writes it: declarations, instances with named
    connections, and assigns, which connect no pin and are skipped."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    for number, statement in enumerate(text.split(";")):
        words = tokens(statement)
        if not words:
            continue
        if words[0] == "endmodule":
            module = None
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            module = Module(plain(words[1]))
            modules[module.name] = module
            continue
        if module is None:
            raise Failure(f"{path}: statement outside a module: {' '.join(words[:8])}")
        if words[0] in DECLARATIONS:
            declare(module, words, path)
        elif words[0] == "assign":
            continue
        else:
            module.instances.append(instance(words, path))
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


def declare(module, words, path):
    kind = words[0]
    rest = words[1:]
    width = None
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise Failure(f"{path}: unread range in {' '.join(words[:8])}")
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        name = plain(name)
        if width:
            module.vectors[name] = width
        if kind in ("input", "output", "inout"):
            module.ports.append(name)


def instance(words, path):
    """(master, name, [(pin, [net or constant, ...])]) with the bits of a concatenation from the
    most significant down."""
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise Failure(f"{path}: unread statement: {' '.join(words[:8])}")
    master, name = plain(words[0]), plain(words[1])
    body = words[3:-1]
    connections = []
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise Failure(f"{path}: {name}: unread connection near {' '.join(body[position:position + 6])}")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                raise Failure(f"{path}: {name}: unbalanced connection of {pin}")
        connections.append((pin, body[position + 3:end]))
        position = end + 1
    return master, name, connections


def expression_bits(words, module, where):
    """Net keys, in the form of Verilator's dump (bits of vectors as name\\[i\\]), or constants."""
    if words and words[0] == "{":
        if words[-1] != "}":
            raise Failure(f"{where}: unread concatenation")
        bits = []
        for part in split_commas(words[1:-1]):
            bits.extend(expression_bits(part, module, where))
        return bits
    if len(words) == 1 and re.fullmatch(r"\d+'[bB][01]", words[0]):
        return [words[0][-2:]]
    if len(words) == 1:
        name = plain(words[0])
        if name in module.vectors:
            high, low = module.vectors[name]
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        return [name]
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return [bit_name(plain(words[0]), int(words[2]))]
    raise Failure(f"{where}: unread net {' '.join(words)}")


def split_commas(words):
    parts = [[]]
    for word in words:
        if word == ",":
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


def pin_bits(pin, count):
    if count == 1:
        return [pin]
    return [bit_name(pin, index) for index in range(count - 1, -1, -1)]


def dump_name(net):
    return RENAMED + net if net.startswith("_") else net


RENAMED = "n"


def rename(arguments):
    text = Path(arguments.netlist).read_text()
    names = set(re.findall(r"(?<![\w$\\])[A-Za-z_][\w$]*", text))
    clashes = sorted(name for name in names if name.startswith("_") and RENAMED + name in names)
    if clashes:
        raise Failure(f"{arguments.netlist}: {RENAMED}{clashes[0]} is already a name")
    for module in read_netlist(arguments.netlist).values():
        ports = [port for port in module.ports if port.startswith("_")]
        if ports:
            raise Failure(f"{module.name}: port {ports[0]} starts with an underscore")

    def renamed(match):
        word = match.group(0)
        return dump_name(word) if not word.startswith("\\") else word

    Path(arguments.out).write_text(TOKEN.sub(renamed, text))


# masters

def stubs(arguments):
    modelled = set()
    for path in arguments.models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
        modelled.update(re.findall(r"^`idle_power_icg\((\w+)\)", Path(path).read_text(), flags=re.M))
    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    known = modelled | set(modules) | set(arguments.known)
    empty = {}
    for module in modules.values():
        for master, name, connections in module.instances:
            if master in known:
                continue
            if any(words for _, words in connections):
                raise Failure(f"no model of {master}, and {module.name}/{name} connects it")
            empty[master] = empty.get(master, 0) + 1
    with open(arguments.out, "w") as out:
        out.write("// generated by tests/idle_power/power.py: masters without a signal pin\n")
        for master in sorted(empty):
            out.write(f"module {master} ();\nendmodule\n")
    for master in sorted(empty):
        print(f"idle_power: {empty[master]} instances of {master}, which has no signal pin")


# dumps

def read_saif(path):
    """{scope path: {net: (T1, TC)}} and the duration of a dump written by Verilator."""
    scopes = {}
    duration = None
    stack = []
    net_line = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = net_line.match(line)
            if match:
                name, _, high, toggles = match.groups()
                scopes.setdefault("/".join(part for part in stack if part), {})[name] = (int(high), int(toggles))
            elif stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif stripped.startswith("(DURATION "):
                duration = int(stripped.split()[1].rstrip(")"))
    if duration is None:
        raise Failure(f"{path}: no DURATION")
    return scopes, duration


def find_scope(scopes, suffix, path):
    found = [scope for scope in scopes if scope == suffix or scope.endswith("/" + suffix)]
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} scopes end in {suffix}")
    return scopes[found[0]]


def window(arguments):
    start_scopes, _ = read_saif(arguments.start)
    end_scopes, end_duration = read_saif(arguments.end)
    start_ps = round(arguments.start_ns * 1000)
    end_ps = round(arguments.end_ns * 1000)
    if end_duration != end_ps:
        raise Failure(f"{arguments.end}: DURATION {end_duration} ps, the probe ended at {end_ps} ps")
    duration = end_ps - start_ps
    if duration <= 0:
        raise Failure(f"window of {duration} ps")

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        raise Failure(f"no module {arguments.top} in the netlists")

    summary = {"entries": 0, "pins": 0, "missing": 0}
    levels = {}
    roots = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]

    def activity(start, end, net, where):
        if net in ("1'b0", "1'b1"):
            return (duration if net == "1'b1" else 0, 0)
        net = dump_name(net)
        if net not in end:
            return None
        high, toggles = end[net]
        initial_high, initial_toggles = start.get(net, (None, None))
        if initial_toggles is None or initial_toggles not in (0, 1) or initial_high != initial_toggles:
            raise Failure(f"{where}: {net} has no clean value in the start dump")
        toggles -= initial_toggles
        if toggles < 0 or high > duration:
            raise Failure(f"{where}: {net} has {toggles} toggles and {high} ps high in {duration} ps")
        return high, toggles

    def entry(name, values):
        high, toggles = values
        return f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    def emit(module, scope, depth, level):
        counts = levels.setdefault(level, {"registers": 0, "clocked": 0, "gates": 0, "open": 0})
        start = find_scope(start_scopes, scope, arguments.start)
        end = find_scope(end_scopes, scope, arguments.end)
        indent = " " * depth
        # the ports of the top only, since OpenSTA takes no activity on a hierarchical pin
        nets = []
        for port in module.ports if module.name == arguments.top else []:
            for bit in expression_bits([port], module, f"{module.name} port {port}"):
                values = activity(start, end, bit, scope)
                if values is None:
                    raise Failure(f"{scope}: no activity for port {bit}")
                nets.append(entry(bit, values))
        summary["entries"] += len(nets)
        if nets:
            lines.append(indent + "(NET")
            lines.extend(indent + " " + net for net in nets)
            lines.append(indent + ")")
        for master, name, connections in module.instances:
            where = f"{scope}/{name}"
            if master in modules:
                lines.append(f"{indent}(INSTANCE {name}")
                emit(modules[master], f"{scope}/{name}", depth + 1, name)
                lines.append(indent + ")")
                continue
            pins = []
            clock_toggles = None
            for pin, words in connections:
                if not words:
                    continue
                bits = expression_bits(words, module, where)
                for pin_bit, net in zip(pin_bits(pin, len(bits)), bits):
                    values = activity(start, end, net, where)
                    summary["pins"] += 1
                    if values is None:
                        summary["missing"] += 1
                        if summary["missing"] <= 10:
                            print(f"idle_power: no activity for {where}/{pin_bit} (net {net})")
                        continue
                    pins.append(entry(pin_bit, values))
                    if pin == "CLK":
                        clock_toggles = values[1]
                    if pin == "GCLK":
                        counts["gates"] += 1
                        counts["open"] += values[1] > 0
                        if re.search(arguments.root_gates, where):
                            roots.append((where, values[1]))
            if re.match(arguments.registers, master):
                counts["registers"] += 1
                counts["clocked"] += bool(clock_toggles)
            summary["entries"] += len(pins)
            if pins:
                lines.append(f"{indent}(INSTANCE {name}")
                lines.append(indent + " (NET")
                lines.extend(indent + "  " + pin for pin in pins)
                lines.append(indent + " )")
                lines.append(indent + ")")

    lines.append(f" (INSTANCE {arguments.top}")
    emit(modules[arguments.top], arguments.scope, 2, "top")
    lines.append(" )")
    lines.append(")")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.out).with_suffix(".pins").write_text(f"{summary['entries']}\n")

    cycles = duration / arguments.period_ps
    print(f"idle_power: {arguments.name} window {arguments.start_ns:.3f} to {arguments.end_ns:.3f} ns "
          f"({cycles:.0f} clk_core cycles)")
    print(f"idle_power: {arguments.name} {summary['pins']} connected pins, {summary['missing']} without activity")
    for level, counts in levels.items():
        print(f"idle_power: {arguments.name} {level}: {counts['clocked']} of {counts['registers']} registers clocked, "
              f"{counts['open']} of {counts['gates']} clock gates open at some time")
    for where, toggles in roots:
        print(f"idle_power: {arguments.name} {where} {toggles / 2 / cycles:.3f} pulses a core cycle")
    if summary["missing"]:
        raise Failure(f"{summary['missing']} connected pins have no activity in the dump")


# verdict

def read_table(path):
    """{(level, kind): (cells, internal, switching, leakage)} in watts."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["level", "kind", "cells", "internal", "switching", "leakage"]:
        raise Failure(f"{path}: no table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: unread line {line!r}")
        values = [float(field) for field in fields[3:]]
        if any(value != value or value < 0 for value in values):
            raise Failure(f"{path}:{number}: power {fields[3:]}")
        rows[(fields[0], fields[1])] = (int(fields[2]), *values)
    return rows


def ratio(arguments):
    idle = read_table(arguments.idle)
    full = read_table(arguments.full)
    if set(idle) != set(full):
        raise Failure("the two tables have different rows")
    levels = sorted({level for level, _ in idle}, key=lambda level: (level != "top", level))
    kinds = ("register", "gate", "logic")
    for level in ("top", "u_slice0"):
        if level not in levels:
            raise Failure(f"no standard cells in {level}")

    def total(rows, level=None, kind=None, column=None):
        columns = {"internal": 1, "switching": 2, "leakage": 3}
        chosen = [columns[column]] if column else [1, 2, 3]
        return sum(values[index] for (row_level, row_kind), values in rows.items()
                   for index in chosen
                   if row_kind != "macro" and level in (None, row_level) and kind in (None, row_kind))

    print("idle_power: standard-cell power in mW, idle and full load")
    print(f"idle_power: {'level':<10} {'cells':>7} {'idle':>9} {'full':>9} {'ratio':>7}")
    for level in levels:
        cells = sum(values[0] for (row_level, kind), values in idle.items() if row_level == level and kind != "macro")
        idle_mw = total(idle, level) * 1e3
        full_mw = total(full, level) * 1e3
        share = f"{100 * idle_mw / full_mw:6.1f}%" if full_mw > 0 else "      -"
        print(f"idle_power: {level:<10} {cells:>7} {idle_mw:9.3f} {full_mw:9.3f} {share}")
    for kind in kinds:
        print(f"idle_power: {kind + 's':<10} {'':>7} {total(idle, kind=kind) * 1e3:9.3f} "
              f"{total(full, kind=kind) * 1e3:9.3f}")
    for column in ("internal", "switching", "leakage"):
        print(f"idle_power: {column:<10} {'':>7} {total(idle, column=column) * 1e3:9.3f} "
              f"{total(full, column=column) * 1e3:9.3f}")
    macro_idle = sum(values[1] + values[2] + values[3] for (level, kind), values in idle.items() if kind == "macro")
    macro_full = sum(values[1] + values[2] + values[3] for (level, kind), values in full.items() if kind == "macro")
    print(f"idle_power: SRAMs, not counted: {macro_idle * 1e3:.3f} mW idle, {macro_full * 1e3:.3f} mW full load")

    idle_mw = total(idle) * 1e3
    full_mw = total(full) * 1e3
    if full_mw <= 0:
        raise Failure(f"full-load power of {full_mw} mW")
    percent = 100 * idle_mw / full_mw
    figure = f"{percent:.1f}% (idle {idle_mw:.3f} mW, full {full_mw:.3f} mW)"
    if percent > arguments.limit:
        print(f"FAIL idle_power_ratio {figure} over {arguments.limit:g}%")
        sys.exit(1)
    print(f"PASS idle_power_ratio {figure}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stubs")
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--models", action="append", required=True)
    command.add_argument("--known", action="append", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("rename")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("window")
    command.add_argument("--name", required=True)
    command.add_argument("--start", required=True)
    command.add_argument("--end", required=True)
    command.add_argument("--start-ns", type=float, required=True)
    command.add_argument("--end-ns", type=float, required=True)
    command.add_argument("--period-ps", type=float, required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--root-gates", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("ratio")
    command.add_argument("--idle", required=True)
    command.add_argument("--full", required=True)
    command.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    try:
        {"stubs": stubs, "rename": rename, "window": window, "ratio": ratio}[arguments.command](arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL idle_power_ratio {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
