#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist through every chain."""

import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "llama_hou" / "base"
FLOW_HOME = pathlib.Path("/opt/orfs/flow")
CHAINS = 8
SHIFT_PERIOD_NS = 10
TIME_LIMIT_SECONDS = 1200

# physical-only cells, which the netlist leaves out
PHYSICAL_CELLS = r"^(TAPCELL|FILLER|DECAP)"

# cells a chain may pass between a scan output and the next scan input
BUFFER_CELLS = r"^(BUF|HB)"
INVERTER_CELLS = r"^INV"

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


def fail(reason):
    print(f"scan-shift: FAIL ({reason})")
    sys.exit(1)


def run(command, build, log_name, timeout=TIME_LIMIT_SECONDS):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=build)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} gave no result within {timeout} s")
    (build / log_name).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:], end="")
        fail(f"{command[0]} exited with {result.returncode}, see {build / log_name}")
    return result


# netlist from the database

def write_netlist(database, build):
    netlist = build / "netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text(
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        f"    if {{[regexp {{{PHYSICAL_CELLS}}} [$master getName]]}} {{\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], build, "write_netlist.log")
    if not netlist.is_file():
        fail(f"OpenROAD wrote no netlist from {database}")
    return netlist


# netlist parsing

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")


class Netlist:
    def __init__(self, text):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        tokens = TOKEN.findall(re.sub(r"(^|\s)//[^\n]*", "", text))
        position = 0
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        statement = []
        depth = 0
        for token in tokens[position:]:
            if token == "endmodule":
                break
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                depth -= 1
            if token == ";" and depth == 0:
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            fail(f"unparsed netlist text near '{' '.join(statement[:8])}'")

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            rest = tokens[1:]
            if rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            self.ports[rest[0]] = (keyword, width)
        elif keyword == "wire":
            pass
        elif keyword == "assign":
            equal = tokens.index("=")
            left = self.net(tokens[1:equal])
            right = self.net(tokens[equal + 1:])
            self.aliases.setdefault(left, set()).add(right)
            self.aliases.setdefault(right, set()).add(left)
        else:
            self.instance(tokens)

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(" or tokens[-1] != ")":
            fail(f"unparsed instance {name}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"unparsed connection of {name}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = tokens[position + 3:end]
            if expression and expression[0] != "{":
                pins[pin] = self.net(expression)
            position = end + 1
        self.instances[name] = (master, pins)

    @staticmethod
    def net(tokens):
        return "".join(tokens)


def trace_chains(netlist, directions):
    """Follows each scan_in through SI pins, buffers and inverters to its scan_out."""
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                sinks.setdefault(net, []).append((name, pin))

    def reach(net):
        """SI pins and ports that a net reaches through buffers and inverters, with inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in netlist.aliases.get(current, ()):
                pending.append((alias, inversions))
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append((current, None, inversions))
            for name, pin in sinks.get(current, ()):
                master, pins = netlist.instances[name]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((name, "SI", inversions))
                elif pin == "A" and re.match(BUFFER_CELLS, master):
                    pending.append((pins["Y"], inversions))
                elif pin == "A" and re.match(INVERTER_CELLS, master):
                    pending.append((pins["Y"], inversions + 1))
        return found

    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = reach(net)
            flop_sinks = [item for item in found if item[1] == "SI"]
            port_sinks = [item for item in found if item[1] is None]
            if len(flop_sinks) > 1:
                names = ", ".join(item[0] for item in flop_sinks[:3])
                fail(f"chain {chain}: {net} reaches {len(flop_sinks)} SI pins ({names})")
            if flop_sinks:
                if port_sinks:
                    fail(f"chain {chain}: {net} reaches both an SI pin and {port_sinks[0][0]}")
                name, _, path_inversions = flop_sinks[0]
                if name in flops:
                    fail(f"chain {chain}: loop at {name}")
                flops.append(name)
                inversions += path_inversions + 1
                net = netlist.instances[name][1].get("QN")
                if net is None:
                    fail(f"chain {chain}: {name} has no QN net")
                continue
            if len(port_sinks) != 1 or port_sinks[0][0] != f"scan_out[{chain}]":
                reached = ", ".join(item[0] for item in port_sinks) or "no SI pin and no port"
                fail(f"chain {chain}: {net} reaches {reached}")
            inversions += port_sinks[0][2]
            break
        chains.append((flops, inversions % 2))
    return chains


# cell models

def port_directions(models):
    directions = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", models, re.MULTILINE | re.DOTALL):
        directions[module] = {pin: kind for kind, pins in
                              re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.MULTILINE)
                              for pin in re.split(r"\s*,\s*", pins.strip())}
    return directions


def inline_expressions(text):
    """Folds the internal nets of each Yosys cell model into one expression per output.

    Icarus spends most of its time on net events, and Yosys writes one net per gate of a
    cell's function, so we fold them to save events."""
    folded = []
    for module in re.findall(r"^module\b.*?^endmodule\n", text, re.MULTILINE | re.DOTALL):
        internal = dict(re.findall(r"^\s*assign\s+(_\d+_)\s*=\s*(.*?);\n", module, re.MULTILINE))

        def resolve(match):
            name = match.group(0)
            if name not in internal:
                return name
            return "(" + re.sub(r"\b_\d+_\b", resolve, internal[name]) + ")"

        lines = []
        for line in module.splitlines():
            declared = re.match(r"^\s*wire\s+(_\d+_);", line)
            assigned = re.match(r"^\s*assign\s+(_\d+_)\s*=", line)
            if (declared and declared.group(1) in internal) or (assigned and assigned.group(1) in internal):
                continue
            lines.append(re.sub(r"\b_\d+_\b", resolve, line))
        folded.append("\n".join(lines) + "\n")
    return "\n".join(folded)


def write_cell_models(masters, build):
    """Cell models from the kit's Liberty through Yosys; the clock gate is the project's own model."""
    own = (ROOT / "models" / "asap7_cells.sv").read_text()
    gate = re.search(r"^module\s+ICGx1_ASAP7_75t_R\b.*?^endmodule", own, re.MULTILINE | re.DOTALL)
    if gate is None:
        fail("no ICGx1_ASAP7_75t_R model in models/asap7_cells.sv")

    liberty_cells = sorted(master for master in masters if not master.startswith("ICG"))
    clock_gates = sorted(master for master in masters if master.startswith("ICG"))
    vts = sorted({master.rsplit("_", 1)[1] for master in liberty_cells})
    libraries = []
    for vt in vts:
        if vt not in VT_NAMES:
            fail(f"no Liberty for threshold {vt}")
        for group in LIBERTY_GROUPS:
            matches = sorted((FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*"))
            if not matches:
                fail(f"no TT Liberty for {group} {VT_NAMES[vt]}")
            libraries.append(matches[-1])

    liberty_models = build / "liberty_cells.v"
    script = build / "cells.ys"
    script.write_text(
        "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in libraries)
        + "select -none\n"
        + "".join(f"select -add {cell}\n" for cell in liberty_cells)
        + "opt_clean\n"
        + f"write_verilog -noattr -selected {liberty_models}\n")
    run(["yosys", "-q", "-s", str(script)], build, "cells.log")
    text = liberty_models.read_text()
    missing = [cell for cell in liberty_cells if not re.search(rf"^module {cell}\(", text, re.MULTILINE)]
    if missing:
        fail(f"no Liberty model for {', '.join(missing[:5])}")

    text = inline_expressions(text)

    # Every clock gate drive takes the same latch model.
    for cell in clock_gates:
        text += "\n" + gate.group(0).replace("ICGx1_ASAP7_75t_R", cell) + "\n"
    models = build / "cells.v"
    models.write_text(text)
    return models


# testbench and patterns

def write_testbench(netlist, build, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("  logic [7:0] pattern [0:%d];" % (cycles - 1))
    lines.append("  integer out_file;")
    lines.append("")
    lines.append("  llama_hou dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")

    # The raw resets reach only the synchronizers' first stages, whose D pins are unused while
    # shifting, so they stay released. scan_en also opens every clock gate.
    lines.append("  initial begin")
    for port, (direction, width) in netlist.ports.items():
        if direction == "input" and port != "scan_in":
            value = 1 if port in ("scan_en", "core_rst_n", "reg_rst_n") else 0
            lines.append(f"    {port} = {value};")
    lines.append(f"    $readmemb(\"{build / 'pattern.txt'}\", pattern);")
    lines.append(f"    out_file = $fopen(\"{build / 'scan_out.txt'}\", \"w\");")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2};")
    lines.append("      core_clk = 1;")
    lines.append("      reg_clk = 1;")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2};")
    lines.append("      core_clk = 0;")
    lines.append("      reg_clk = 0;")
    lines.append("      $fdisplay(out_file, \"%b\", scan_out);")
    lines.append("    end")
    lines.append("    $fclose(out_file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench = build / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def make_patterns(longest, seed):
    """A walking one per chain, at a different place in each, then a random burst, then zeros past the longest chain.

    Every stage sees the one and the whole burst. We keep the burst short because a chain
    holding constant data makes no events, and the random part sets the simulation time."""
    generator = random.Random(seed)
    burst_start = 64
    burst_length = 256
    length = max(burst_start + burst_length, longest) + 64
    bits = [[0] * length for _ in range(CHAINS)]
    for chain in range(CHAINS):
        bits[chain][8 + 4 * chain] = 1
        for position in range(burst_start, burst_start + burst_length):
            bits[chain][position] = generator.getrandbits(1)
    return bits, length


def simulate(netlist_path, models, bench, build):
    macro_models = sorted(str(path) for path in (ROOT / "models").glob("fake*.sv"))
    sources = [str(netlist_path), str(models), *macro_models, str(bench)]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(build / "scan_shift.vvp"), *sources],
        build, "compile.log")
    run(["vvp", "-n", str(build / "scan_shift.vvp")], build, "simulate.log")


def measure(inputs, outputs, length):
    """Delay and inversion at which a chain's output repeats its whole pattern, if any."""
    for delay in range(1, len(outputs) - length + 2):
        window = outputs[delay - 1:delay - 1 + length]
        for inverted in (0, 1):
            if all(str(bit ^ inverted) == seen for bit, seen in zip(inputs, window)):
                return delay, inverted
    return None, None


# mutation for the failing run

def break_chain(netlist_path, chains, chain, build):
    """Ties the SE pin of the middle flop of one chain low, so that the flop captures D while shifting."""
    flops = chains[chain][0]
    victim = flops[len(flops) // 2]
    text = netlist_path.read_text()
    start = re.search(r"^\s*\S+\s+" + re.escape(victim) + r"\s", text, re.MULTILINE)
    end = text.find(";", start.end()) if start else -1
    pin = re.compile(r"\.SE\([^)]*\)").search(text, start.end(), end) if start else None
    if pin is None:
        fail(f"could not find the SE pin of {victim} to break")
    text = text[:pin.start()] + ".SE(1'b0)" + text[pin.end():]
    broken = build / "netlist_broken.v"
    broken.write_text(text)
    print(f"scan-shift: chain {chain} broken at flop {len(flops) // 2} of {len(flops)} ({victim}), SE tied low")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(RESULTS / "6_final.odb"))
    parser.add_argument("--build", default=str(ROOT / "build" / "scan"))
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    database = pathlib.Path(arguments.database).resolve()
    if not database.is_file():
        fail(f"no database {database}")
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "netlist.v", "netlist_broken.v"):
        (build / stale).unlink(missing_ok=True)

    netlist_path = write_netlist(database, build)
    netlist = Netlist(netlist_path.read_text())
    for port in ("core_clk", "reg_clk", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"netlist has no port {port}")
    masters = {master for master, _ in netlist.instances.values() if re.search(r"_ASAP7_75t_\w+$", master)}
    models = write_cell_models(masters, build)
    directions = port_directions(models.read_text())

    # chains as the netlist connects them
    chains = trace_chains(netlist, directions)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    chained = {name for flops, _ in chains for name in flops}
    unchained = scan_flops - chained
    other_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if re.match(r"^(DFF|DHL|DLL|ASYNC)", master))
    print(f"scan-shift: {database.name}, {len(netlist.instances)} cells, {len(scan_flops)} scan flops")

    simulated = netlist_path
    if arguments.break_chain is not None:
        simulated = break_chain(netlist_path, chains, arguments.break_chain, build)

    longest = max(len(flops) for flops, _ in chains)
    patterns, length = make_patterns(longest, arguments.seed)
    cycles = length + longest + 16
    with open(build / "pattern.txt", "w") as pattern_file:
        for cycle in range(cycles):
            word = "".join(str(patterns[chain][cycle]) if cycle < length else "0"
                           for chain in reversed(range(CHAINS)))
            pattern_file.write(word + "\n")
    bench = write_testbench(netlist, build, cycles)
    simulate(simulated, models, bench, build)

    # results by chain
    output_path = build / "scan_out.txt"
    if not output_path.is_file():
        fail("the simulation wrote no scan_out record")
    words = output_path.read_text().split()
    if len(words) != cycles or any(len(word) != CHAINS for word in words):
        fail(f"scan_out record has {len(words)} of {cycles} cycles or a bad line")
    failed = False
    for chain, (flops, inversion) in enumerate(chains):
        outputs = [word[CHAINS - 1 - chain] for word in words]
        flushed = outputs[max(len(flops) - 1, 0):]
        unknown = sum(1 for bit in flushed if bit not in "01")
        delay, inverted = measure(patterns[chain], outputs, length)
        errors = []
        if unknown:
            errors.append(f"{unknown} unknown bits after flush")
        if delay is None:
            errors.append("pattern not seen")
        else:
            if delay != len(flops):
                errors.append(f"length {delay} against {len(flops)} in netlist")
            if inverted != inversion:
                errors.append("wrong inversion")
        failed |= bool(errors)
        status = "ok" if not errors else "FAIL: " + ", ".join(errors)
        measured = "-" if delay is None else str(delay)
        polarity = "-" if inverted is None else ("inverted" if inverted else "true")
        print(f"chain {chain}: {len(flops)} scan flops in netlist, measured length {measured}, "
              f"output {polarity}, {status}")

    if unchained:
        failed = True
        print(f"scan-shift: {len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    if other_flops:
        failed = True
        print(f"scan-shift: {len(other_flops)} flops without scan, such as {other_flops[0]}")
    print(f"scan-shift: {cycles} shift cycles in Icarus, {time.time() - started:.0f} s")
    print("scan-shift: FAIL" if failed else "scan-shift: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
