import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


def tokens(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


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
    for statement in text.split(";"):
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
    """(master, name, [(pin, words)])"""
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
    """Nets as (name, bit or None), most significant first, or the constants 0 and 1."""
    if words and words[0] == "{":
        if words[-1] != "}":
            raise Failure(f"{where}: unread concatenation")
        bits = []
        for part in split_commas(words[1:-1]):
            bits.extend(expression_bits(part, module, where))
        return bits
    if len(words) == 1 and re.fullmatch(r"\d+'[bB][01]", words[0]):
        return [int(words[0][-1])]
    if len(words) == 1:
        name = plain(words[0])
        if name in module.vectors:
            high, low = module.vectors[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return [(plain(words[0]), int(words[2]))]
    raise Failure(f"{where}: unread net {' '.join(words)}")


def split_commas(words):
    parts = [[]]
    for word in words:
        if word == ",":
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


def reference(net):
    """A net as a Verilog name."""
    name, index = net
    text = name if SIMPLE.fullmatch(name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


def saif_name(name, index=None):
    return name if index is None else f"{name}\\[{index}\\]"


def read_netlists(paths, top):
    modules = {}
    for path in paths:
        modules.update(read_netlist(path))
    if top not in modules:
        raise Failure(f"no module {top} in the netlists")
    return modules


def walk(modules, top):
    """Each leaf instance below the top as (path, module, master, name, [(pin name, net)]), with
    path the instance names of the blocks above it ('' for the top itself)."""

    def visit(module, path):
        for master, name, connections in module.instances:
            where = f"{path}/{name}" if path else name
            if master in modules:
                yield from visit(modules[master], where)
                continue
            pins = []
            for pin, words in connections:
                if not words:
                    continue
                bits = expression_bits(words, module, where)
                names = [pin] if len(bits) == 1 else [saif_name(pin, index) for index in range(len(bits) - 1, -1, -1)]
                pins.extend(zip(names, bits))
            yield path, module, master, name, pins

    yield from visit(modules[top], "")


def top_ports(modules, top):
    module = modules[top]
    for port in module.ports:
        for net in expression_bits([port], module, f"{top} port {port}"):
            yield net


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


# counters

def net_list(modules, top):
    """Every net that reaches a pin of a cell or is a port of the top, once, as (path, net)."""
    seen = {}
    for net in top_ports(modules, top):
        seen.setdefault(("", net), len(seen))
    for path, _, _, _, pins in walk(modules, top):
        for _, net in pins:
            if isinstance(net, tuple):
                seen.setdefault((path, net), len(seen))
    return list(seen)


def counters(arguments):
    modules = read_netlists(arguments.netlist, arguments.top)
    nets = net_list(modules, arguments.top)
    with open(arguments.list, "w") as out:
        for number, (path, net) in enumerate(nets):
            out.write(f"{number}\t{path}\t{reference(net)}\n")
    with open(arguments.sv, "w") as out:
        out.write("// generated by tests/idle_power/power.py: a counter on every net that reaches a cell\n")
        out.write("module idle_power_nets;\n")
        for first in range(0, len(nets), arguments.chunk):
            group = nets[first:first + arguments.chunk]
            names = [f"{arguments.scope}{'.' + path.replace('/', '.') if path else ''}.{reference(net)}"
                     for path, net in reversed(group)]
            out.write(f"  idle_power_count #(.WIDTH({len(group)}), .FIRST({first})) u_{first} ({{\n    ")
            out.write(",\n    ".join(names))
            out.write("});\n")
        out.write("endmodule\n")
    print(f"idle_power: {len(nets)} nets counted")


# activity

def read_counts(path, count):
    """[(time high in ps, toggles)] of each net from the counters' lines of a run's log."""
    found = [None] * count
    for line in Path(path).read_text().splitlines():
        if not line.startswith("POWER net "):
            continue
        words = line.split()
        if len(words) != 5 or not all(word.isdigit() for word in words[2:]):
            raise Failure(f"{path}: unread line {line!r}")
        number, toggles, high = (int(word) for word in words[2:])
        if number >= count or found[number] is not None:
            raise Failure(f"{path}: net {number} out of range or counted twice")
        found[number] = (high, toggles)
    missing = found.count(None)
    if missing:
        raise Failure(f"{path}: {missing} of {count} nets have no count")
    return found


def window(arguments):
    modules = read_netlists(arguments.netlist, arguments.top)
    nets = net_list(modules, arguments.top)
    listed = [line.split("\t") for line in Path(arguments.list).read_text().splitlines()]
    if [(path, text) for _, path, text in listed] != [(path, reference(net)) for path, net in nets]:
        raise Failure(f"{arguments.list} does not list the nets of these netlists")
    index = {key: number for number, key in enumerate(nets)}
    counts = read_counts(arguments.counts, len(nets))

    start_ps = round(arguments.start_ns * 1000)
    end_ps = round(arguments.end_ns * 1000)
    duration = end_ps - start_ps
    if duration <= 0:
        raise Failure(f"window of {duration} ps")
    cycles = duration / arguments.period_ps
    for number, (high, toggles) in enumerate(counts):
        if high > duration:
            raise Failure(f"net {nets[number]} is high {high} ps in a window of {duration} ps")

    def activity(path, net):
        if not isinstance(net, tuple):
            return (duration if net else 0, 0)
        return counts[index[(path, net)]]

    def entry(name, values):
        high, toggles = values
        return f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    # instances in the netlists' order, as nested SAIF scopes
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", f" (INSTANCE {arguments.top}", "  (NET"]
    entries = 0
    for net in top_ports(modules, arguments.top):
        lines.append("   " + entry(saif_name(*net), activity("", net)))
        entries += 1
    lines.append("  )")
    levels = {}
    open_path = []
    for path, module, master, name, pins in walk(modules, arguments.top):
        if not pins:
            continue
        parts = path.split("/") if path else []
        while open_path and open_path != parts[:len(open_path)]:
            open_path.pop()
            lines.append(" " * (len(open_path) + 2) + ")")
        while len(open_path) < len(parts):
            lines.append(" " * (len(open_path) + 2) + f"(INSTANCE {parts[len(open_path)]}")
            open_path.append(parts[len(open_path)])
        indent = " " * (len(open_path) + 2)
        lines.append(f"{indent}(INSTANCE {name}")
        lines.append(f"{indent} (NET")
        counts_here = levels.setdefault(path or "top", {"registers": 0, "clocked": 0, "gates": 0, "open": 0,
                                                        "roots": []})
        clock_toggles = 0
        for pin, net in pins:
            values = activity(path, net)
            lines.append(f"{indent}  " + entry(pin, values))
            entries += 1
            if pin == "CLK":
                clock_toggles = values[1]
            if pin == "GCLK":
                counts_here["gates"] += 1
                counts_here["open"] += values[1] > 0
                if re.search(arguments.root_gates, name):
                    counts_here["roots"].append((name, values[1]))
        lines.append(f"{indent} )")
        lines.append(f"{indent})")
        if re.match(arguments.registers, master):
            counts_here["registers"] += 1
            counts_here["clocked"] += clock_toggles > 0
    while open_path:
        open_path.pop()
        lines.append(" " * (len(open_path) + 2) + ")")
    lines.extend([" )", ")"])
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.out).with_suffix(".pins").write_text(f"{entries}\n")

    print(f"idle_power: {arguments.name} window {arguments.start_ns:.3f} to {arguments.end_ns:.3f} ns "
          f"({cycles:.0f} clk_core cycles), {len(nets)} nets, {entries} pins")
    for level, found in levels.items():
        roots = ", ".join(f"{name} {toggles / 2 / cycles:.3f}" for name, toggles in found["roots"])
        print(f"idle_power: {arguments.name} {level}: {found['clocked']} of {found['registers']} registers "
              f"clocked, {found['open']} of {found['gates']} clock gates open"
              + (f"; root gate pulses a core cycle: {roots}" if roots else ""))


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
    for level in ("top", "slices"):
        if level not in levels:
            raise Failure(f"no standard cells in {level}")

    def total(rows, level=None, kind=None, column=None):
        columns = {"internal": 1, "switching": 2, "leakage": 3}
        chosen = [columns[column]] if column else [1, 2, 3]
        return sum(values[index] for (row_level, row_kind), values in rows.items()
                   for index in chosen
                   if row_kind != "macro" and level in (None, row_level) and kind in (None, row_kind))

    print("idle_power: standard-cell power in mW")
    print(f"idle_power: {'':<11} {'cells':>7} {'idle':>9} {'full':>9} {'ratio':>7}")
    for level in levels:
        cells = sum(values[0] for (row_level, kind), values in idle.items() if row_level == level and kind != "macro")
        idle_mw = total(idle, level) * 1e3
        full_mw = total(full, level) * 1e3
        share = f"{100 * idle_mw / full_mw:6.1f}%" if full_mw > 0 else "      -"
        print(f"idle_power: {level:<11} {cells:>7} {idle_mw:9.3f} {full_mw:9.3f} {share}")
    for kind, label in (("register", "registers"), ("gate", "clock gates"), ("logic", "other logic")):
        print(f"idle_power: {label:<11} {'':>7} {total(idle, kind=kind) * 1e3:9.3f} "
              f"{total(full, kind=kind) * 1e3:9.3f}")
    for column in ("internal", "switching", "leakage"):
        print(f"idle_power: {column:<11} {'':>7} {total(idle, column=column) * 1e3:9.3f} "
              f"{total(full, column=column) * 1e3:9.3f}")
    macro_idle = sum(sum(values[1:]) for (level, kind), values in idle.items() if kind == "macro")
    macro_full = sum(sum(values[1:]) for (level, kind), values in full.items() if kind == "macro")
    print(f"idle_power: SRAMs, not counted: {macro_idle * 1e3:.3f} mW idle, {macro_full * 1e3:.3f} mW full load")

    idle_mw = total(idle) * 1e3
    full_mw = total(full) * 1e3
    if full_mw <= 0:
        raise Failure(f"full-load power of {full_mw} mW")
    percent = 100 * idle_mw / full_mw
    figure = f"{percent:.1f}% (idle {idle_mw:.3f} mW, full {full_mw:.3f} mW)"
    if percent > arguments.limit:
        print(f"FAIL idle_power_ratio {figure}, over {arguments.limit:g}%")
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
    command = commands.add_parser("counters")
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--chunk", type=int, default=512)
    command.add_argument("--sv", required=True)
    command.add_argument("--list", required=True)
    command = commands.add_parser("window")
    command.add_argument("--name", required=True)
    command.add_argument("--counts", required=True)
    command.add_argument("--list", required=True)
    command.add_argument("--start-ns", type=float, required=True)
    command.add_argument("--end-ns", type=float, required=True)
    command.add_argument("--period-ps", type=float, required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--root-gates", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("ratio")
    command.add_argument("--idle", required=True)
    command.add_argument("--full", required=True)
    command.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    try:
        {"stubs": stubs, "counters": counters, "window": window, "ratio": ratio}[arguments.command](arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL idle_power_ratio - {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL idle_power_ratio - power.py {arguments.command}: {type(error).__name__} {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
