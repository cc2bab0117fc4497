import argparse
import json
import random
import re
import sys
from pathlib import Path

# cycles shifted beyond the longest chain
MARGIN = 200

SCAN_CELL = re.compile(r"SDFH")
LOCKUP_CELL = re.compile(r"DLL")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1"}
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class Failure(Exception):
    pass


# unescaped names
def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            match = MODULE.match(line)
            if match:
                current = {"ports": {}, "instances": {}}
                modules[plain(match.group(1))] = current
                continue
            if current is None:
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
                current["ports"][plain(name)] = (direction, width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current["instances"][plain(match.group(2))] = match.group(1)
    if not modules:
        raise Failure(f"{path}: no module")
    used = {cell for module in modules.values() for cell in module["instances"].values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top modules ({' '.join(tops)})")
    return tops[0], modules


def read_chains(path):
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "chain" and len(words) == 3 and current is None:
                index = int(words[1])
                if index in chains:
                    raise Failure(f"{where}: chain {index} listed twice")
                current = {"family": words[2], "flops": [], "lockups": []}
                chains[index] = current
            elif words[0] == "end" and len(words) == 2 and current is not None:
                if int(words[1]) != index:
                    raise Failure(f"{where}: end {words[1]} inside chain {index}")
                current = None
            elif words[0] == "lockup" and len(words) == 2 and current is not None:
                current["lockups"].append(plain(words[1]))
            elif len(words) == 1 and current is not None:
                current["flops"].append(plain(words[0]))
            else:
                raise Failure(f"{where}: line not understood: {line.strip()}")
    if current is not None:
        raise Failure(f"{path}: chain {index} has no end")
    if not chains:
        raise Failure(f"{path}: no chain")
    return chains


def check_members(chains, instances, label):
    for index, chain in sorted(chains.items()):
        for name in chain["flops"]:
            cell = instances.get(name)
            if cell is None or not SCAN_CELL.match(cell):
                raise Failure(f"{label} chain {index}: {name} is {cell or 'not in the netlist'}, "
                              "not a scan flip-flop")
        for name in chain["lockups"]:
            cell = instances.get(name)
            if cell is None or not LOCKUP_CELL.match(cell):
                raise Failure(f"{label} chain {index}: lockup {name} is {cell or 'not in the netlist'}")


# chain n of instance s of a block is chain s * (block chains) + n at the top, where s
# is the number that ends the instance name (u_slice3 carries chains 36 to 47)
def expected_chains(designs):
    top_name, top_modules = designs[0]["top"], designs[0]["modules"]
    top_instances = top_modules[top_name]["instances"]
    expected = {}

    def add(index, length, origin):
        if index in expected:
            raise Failure(f"chain {index} comes from both {expected[index]['origin']} and {origin}")
        expected[index] = {"length": length, "origin": origin}

    own = designs[0]["chains"]
    check_members(own, top_instances, top_name)
    for index, chain in own.items():
        add(index, len(chain["flops"]), f"{top_name} chain {index}")

    for design in designs[1:]:
        module = design["top"]
        chains = design["chains"]
        check_members(chains, design["modules"][module]["instances"], module)
        count = len(chains)
        if sorted(chains) != list(range(count)):
            raise Failure(f"{module}: chains are not numbered 0 to {count - 1}")
        copies = sorted(name for name, cell in top_instances.items() if cell == module)
        if not copies:
            raise Failure(f"{top_name} has no instance of {module}")
        for copy in copies:
            match = re.search(r"(\d+)$", copy)
            if not match:
                raise Failure(f"instance {copy} of {module} has no number")
            base = int(match.group(1)) * count
            for index, chain in chains.items():
                add(base + index, len(chain["flops"]), f"{module} chain {index} in {copy}")
    return top_name, expected


def prepare(args):
    work = Path(args.work)
    designs = []
    for netlist, chain_file in zip(args.netlist, args.chains):
        top, modules = read_netlist(netlist)
        designs.append({"top": top, "modules": modules, "chains": read_chains(chain_file)})
    top_name, expected = expected_chains(designs)
    ports = designs[0]["modules"][top_name]["ports"]

    needed = (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input"), ("test_mode", "input"))
    for name, direction in needed:
        if ports.get(name, (None,))[0] != direction:
            raise Failure(f"{top_name} has no {direction} {name}")
    width = ports["scan_in"][1] or 1
    if ports["scan_out"][1] != ports["scan_in"][1]:
        raise Failure(f"{top_name}: scan_in and scan_out differ in width")
    if sorted(expected) != list(range(width)):
        missing = sorted(set(range(width)) - set(expected))
        extra = sorted(set(expected) - set(range(width)))
        raise Failure(f"{top_name}: {width} scan ports, chains missing {missing[:8]}, "
                      f"chains without a port {extra[:8]}")
    clocks = [name for name, (direction, _) in ports.items()
              if direction == "input" and name.startswith("clk_")]
    if not clocks:
        raise Failure(f"{top_name} has no clock input")

    cycles = max(chain["length"] for chain in expected.values()) + MARGIN
    generator = random.Random(args.seed)
    with open(work / "stimulus.mem", "w") as file:
        for _ in range(cycles):
            file.write(format(generator.getrandbits(width), f"0{width}b") + "\n")

    # shift-mode connections
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            continue
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode") or name.endswith("_n"):
            connections.append(f".{name}({{{port_width or 1}{{1'b1}}}})")
        else:
            connections.append(f".{name}({port_width or 1}'b0)")
    pins = ",\n    ".join(connections)
    bench = f"""`timescale 1ps/1ps
module scan_flush_bench;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer file;

  {top_name} dut (
    {pins}
  );

  // 100 MHz shift clock
  initial begin
    $readmemb("stimulus.mem", stimulus);
    file = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #4000 $fdisplay(file, "%b", scan_out);
      #1000 clock = 1'b1;
      #5000 clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""
    (work / "bench.sv").write_text(bench)

    # stubs of physical cells
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", Path(args.models).read_text(), re.M))
    stubs = set()
    for names in args.stubs:
        stubs.update(line.strip() for line in open(names) if line.strip())
    with open(work / "stubs.v", "w") as file:
        for name in sorted(stubs - modelled):
            file.write(f"module {name}; endmodule\n")

    with open(work / "flush.vlt", "w") as file:
        file.write("`verilator_config\n")
        for design in designs[1:]:
            file.write(f'hier_block -module "{design["top"]}"\n')

    summary = {"top": top_name, "width": width, "cycles": cycles, "clocks": clocks,
               "chains": {str(index): expected[index] for index in sorted(expected)}}
    (work / "expected.json").write_text(json.dumps(summary, indent=1) + "\n")
    flops = sum(chain["length"] for chain in expected.values())
    print(f"scan_flush: {top_name}, {width} chains, {flops} flip-flops, {cycles} cycles, "
          f"clocks {' '.join(clocks)}")


def bits_of(lines, column):
    value = 0
    for cycle, line in enumerate(lines):
        if line[column] == "1":
            value |= 1 << cycle
    return value


def check(args):
    work = Path(args.work)
    summary = json.loads((work / "expected.json").read_text())
    width, cycles = summary["width"], summary["cycles"]
    stimulus = (work / "stimulus.mem").read_text().split()
    response_file = work / "response.txt"
    if not response_file.exists():
        raise Failure("the simulation wrote no response")
    response = response_file.read_text().split()
    if len(response) != cycles:
        raise Failure(f"the simulation recorded {len(response)} of {cycles} cycles")
    for cycle, line in enumerate(response):
        if len(line) != width or set(line) - {"0", "1"}:
            raise Failure(f"response line {cycle + 1} is not {width} bits of 0 and 1: {line[:40]}")

    failures = []
    flops = 0
    for key, chain in summary["chains"].items():
        index = int(key)
        length = chain["length"]
        flops += length
        # every stage inverts, since the kit's scan flip-flops have only QN
        inverted = length % 2
        column = width - 1 - index
        sent = bits_of(stimulus, column)
        seen = bits_of(response, column)

        # scan_out at t is scan_in at t - length
        compared = cycles - length
        mask = (1 << compared) - 1
        difference = ((seen >> length) ^ sent ^ (mask if inverted else 0)) & mask
        if difference == 0:
            continue
        first = (difference & -difference).bit_length() - 1 + length
        found = []
        for delay in range(cycles - MARGIN // 2):
            window = (1 << (cycles - delay)) - 1
            for flip in (0, 1):
                if ((seen >> delay) ^ sent ^ (window if flip else 0)) & window == 0:
                    found.append(f"{delay}{' inverted' if flip else ''}")
        seen_as = f"the stream delayed {', '.join(found)}" if found else "no delay of the stream"
        failures.append(f"chain {index} ({chain['origin']}): expected {length} stages"
                        f"{' inverted' if inverted else ''}, first mismatch at cycle {first}, "
                        f"scan_out matches {seen_as}")

    for line in failures:
        print(f"scan_flush: {line}")
    if failures:
        print(f"FAIL scan_flush {failures[0]} ({len(failures)} of {width} chains fail)")
        return 1
    print(f"PASS scan_flush {width} chains, {flops} flip-flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--work", required=True)
    prepare_parser.add_argument("--netlist", action="append", required=True)
    prepare_parser.add_argument("--chains", action="append", required=True)
    prepare_parser.add_argument("--stubs", action="append", default=[])
    prepare_parser.add_argument("--models", required=True)
    prepare_parser.add_argument("--seed", type=int, default=1)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return check(args)
    except Failure as error:
        print(f"FAIL scan_flush {error}")
        return 1
    except Exception as error:
        print(f"FAIL scan_flush {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
