#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level's final netlist in Icarus, with the kit's cell models.

Before the simulation it shows on the netlist what lets the functional
constraints give the chain inputs no setup check: each scan_in reaches, through
buffers and inverters, only SI pins of scan flops, lockup latches whose output
does the same, and partitions' scan_in pins; and the SE pin of every scan flop,
and the scan_en pin of every partition copy, follows the scan_en port through
buffers and an even number of inverters. With scan_en held at 0, every scan
flop then takes D, whatever the chain inputs carry.
"""

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

import kit
import verilog_netlist

MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL = "sim/fakeram_256x64.sv"
FLOP_DELAY_NS = 0.1
EXTRA_CYCLES = 256
MATCH_WINDOW = 64
COMPILE_SECONDS = 1800
RUN_SECONDS = 7200
MINIMUM_ICARUS = 13


def models(work):
    """Run-time copies of the kit's cell models, and each cell's output pins."""
    folder = kit.platform_dir() / "verilog" / "stdcell"
    outputs = {}
    paths = []
    for name in MODEL_FILES:
        source = folder / name
        if not source.is_file():
            raise kit.CheckError(f"no cell model {source}")
        text = source.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            declared = re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M)
            outputs[match.group(1)] = {pin.strip() for line in declared for pin in line.split(",")}
        if name == SEQUENTIAL_MODEL:
            # The clock tree is simulated without delay, so a flop whose clock arrives a few
            # delta cycles late would take its neighbour's new value. A small delay on every
            # flop output makes each edge shift by exactly one stage; clock gates and latches
            # keep none.
            changed = 0
            pieces = re.split(r"(^module\s+\w+)", text, flags=re.M)
            for index in range(1, len(pieces), 2):
                if re.match(r"module\s+(DFF|SDF)", pieces[index]):
                    pieces[index + 1], count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY_NS}) (\2, ",
                                                       pieces[index + 1], count=1, flags=re.M)
                    changed += count
            flops = len(re.findall(r"^module\s+(DFF|SDF)", text, re.M))
            if changed != flops or flops == 0:
                raise kit.CheckError(f"the output delay went into {changed} of {flops} flop models of {source}")
            text = "".join(pieces)
        copy = work / name
        copy.write_text(text)
        paths.append(copy)
    return paths, outputs


def write_netlist(odb_path, out, threads):
    script = out.with_suffix(".tcl")
    script.write_text(f"""read_db {{{kit.need_file(odb_path, 'database')}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{out}}}
""")
    kit.run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads)], str(script),
                 str(out.with_suffix(".log")), 1800)
    return out


def read_chains(path):
    """{chain: (clock, [flop names])} from the flow's scan_chains.txt."""
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(kit.need_file(path, "chain list")).read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = (header.group(2), int(header.group(3)), [])
        elif line.startswith("  ") and line.strip() and current is not None:
            chains[current][2].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
        elif line.strip():
            raise kit.CheckError(f"unparsed line {number} of {path}: {line}")
    for chain, (clock, length, members) in chains.items():
        if length != len(members):
            raise kit.CheckError(f"{path}: chain {chain} says {length} flops and lists {len(members)}")
    if not chains:
        raise kit.CheckError(f"no chain in {path}")
    return {chain: (clock, members) for chain, (clock, length, members) in chains.items()}


def model_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", cell)


class Netlist:
    """Connectivity of one module, enough to follow scan paths."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left_bits = verilog_netlist.expand(module, left)
            right_bits = verilog_netlist.expand(module, right)
            if len(left_bits) != len(right_bits):
                raise kit.CheckError(f"{module.name}: an assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if find(target) != find(source):
                    alias[find(target)] = find(source)
        self.find = find
        self.loads = {}
        self.other_loads = {}
        self.drivers = {}
        self.pins = {}
        self.cells = {}
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            pins = {}
            for pin, parts in connections.items():
                bits = verilog_netlist.expand(module, parts)
                if not bits:
                    continue
                if cell in blocks:
                    pin_bits = blocks[cell].bits(pin)
                    if len(pin_bits) != len(bits):
                        raise kit.CheckError(f"{name}: {len(bits)} bits on {cell} pin {pin} of {len(pin_bits)}")
                    is_output = blocks[cell].directions.get(pin) == "output"
                elif model_name(cell) in outputs:
                    if len(bits) != 1:
                        raise kit.CheckError(f"{name}: {len(bits)} bits on {cell} pin {pin}")
                    pin_bits = [pin]
                    is_output = pin in outputs[model_name(cell)]
                else:
                    # a cell without a model (the SRAM macro): every pin counts as a load
                    for index, bit in enumerate(bits):
                        self.other_loads.setdefault(find(bit), []).append((name, f"{pin}[{index}]" if len(bits) > 1
                                                                           else pin))
                    continue
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = find(bit)
                    if not is_output:
                        self.loads.setdefault(find(bit), []).append((name, pin_bit))
                    else:
                        self.drivers[find(bit)] = (name, pin_bit)
            self.pins[name] = pins
        self.output_ports = {find(bit): bit for bit in module.port_bits("output")
                             if re.match(r"^scan_out(\[\d+\])?$", bit)}

    def scan_loads(self, net, inverters=0, depth=0):
        """Scan elements fed by a net, through buffers and inverters, with the inverters on the way."""
        found = []
        if depth > 64:
            return found
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if re.match(r"^(BUF|HB|INV|CKINV)", cell) and pin == "A":
                inverting = 1 if re.match(r"^(INV|CKINV)", cell) else 0
                found += self.scan_loads(self.pins[name]["Y"], inverters + inverting, depth + 1)
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, pin, inverters))
            elif re.match(r"^(DLL|DHL)", cell) and pin == "D":
                found.append(("latch", name, pin, inverters))
            elif cell in self.blocks and re.match(r"^scan_in\[\d+\]$|^scan_in$", pin):
                found.append(("block", name, pin, inverters))
        if net in self.output_ports:
            found.append(("port", self.output_ports[net], None, inverters))
        return found

    def trace(self, start, block_chains):
        """Flops, partition chains and inverters from a scan input to the output port it reaches."""
        flops = []
        crossings = []
        inverters = 0
        net = self.find(start)
        seen = set()
        while True:
            if net in seen:
                return flops, crossings, inverters, None, f"the path loops at net {net}"
            seen.add(net)
            found = self.scan_loads(net)
            if len(found) != 1:
                where = flops[-1] if flops else start
                if not found:
                    return flops, crossings, inverters, None, f"the path ends after {where}"
                names = [f"{item[1]}/{item[2]}" if item[2] else item[1] for item in found[:3]]
                return flops, crossings, inverters, None, f"the path forks after {where} into {names}"
            kind, name, pin, on_the_way = found[0]
            inverters += on_the_way
            if kind == "port":
                return flops, crossings, inverters, name, None
            if kind == "flop":
                flops.append(name)
                net = self.pins[name].get("QN")
            elif kind == "latch":
                net = self.pins[name].get("Q")
            else:
                index = int(re.sub(r"\D", "", pin) or 0)
                if index not in block_chains:
                    return flops, crossings, inverters, None, f"{name} has no chain {index}"
                crossings.append((name, index))
                inverters += block_chains[index][1]
                net = self.pins[name].get(pin.replace("scan_in", "scan_out"))
            if net is None:
                return flops, crossings, inverters, None, f"{name} has its output open"


BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def input_reach(netlist, net, found, faults, label, start, depth=0):
    """Every load of a chain input through buffers, inverters and lockup latches; other loads are faults."""
    if depth > 64:
        faults.append(f"{label} {start}: over 64 buffers deep")
        return
    for name, pin in netlist.loads.get(net, []) + netlist.other_loads.get(net, []):
        cell = netlist.cells[name]
        if BUFFER.match(cell) and pin == "A":
            input_reach(netlist, netlist.pins[name]["Y"], found, faults, label, start, depth + 1)
        elif cell.startswith("SDF") and pin == "SI":
            found["SI pins"] += 1
        elif re.match(r"^(DLL|DHL)", cell) and pin == "D":
            found["lockup latches"] += 1
            input_reach(netlist, netlist.pins[name].get("Q"), found, faults, label, start, depth + 1)
        elif cell in netlist.blocks and re.match(r"^scan_in(\[\d+\])?$", pin):
            found["partition scan inputs"] += 1
        else:
            faults.append(f"{label} {start} reaches {name}/{pin} ({cell}), which is no scan input")
    if net in netlist.output_ports:
        faults.append(f"{label} {start} reaches the port {netlist.output_ports[net]} without a flop")


def follows(netlist, net, port_net, memo):
    """None where a net follows the enable port upright through buffers and inverters, else the cause.

    memo keeps, for each net met, (cause, inversions from it to the port)."""
    steps = []
    cause = None
    parity = 0
    while True:
        if net == port_net:
            break
        if net in memo:
            cause, parity = memo[net]
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            cause = f"net {net} has no driver but the enable"
            break
        name, pin = driver
        cell = netlist.cells[name]
        if not BUFFER.match(cell):
            cause = f"it comes from {name}/{pin} ({cell})"
            break
        if len(steps) > 256:
            cause = "over 256 buffers deep"
            break
        steps.append((net, 1 if INVERTER.match(cell) else 0))
        net = netlist.pins[name].get("A")
    for net_met, inverting in reversed(steps):
        parity = (parity + inverting) % 2
        memo[net_met] = (cause, parity)
    if cause is None and parity:
        return "it follows the enable inverted"
    return cause


def enable_proof(label, netlist, scan_enable, faults):
    """The chain inputs reach only scan inputs, and every scan enable follows the enable port."""
    module = netlist.module
    inputs = [bit for bit in module.port_bits("input") if re.match(r"^scan_in(\[\d+\])?$", bit)]
    if not inputs:
        raise kit.CheckError(f"{module.name} has no scan_in port")
    if scan_enable not in module.directions:
        raise kit.CheckError(f"{module.name} has no port {scan_enable}")
    found = {"SI pins": 0, "lockup latches": 0, "partition scan inputs": 0}
    before = len(faults)
    for bit in inputs:
        input_reach(netlist, netlist.find(bit), found, faults, label, bit)
    port_net = netlist.find(scan_enable)
    memo = {}
    enables = 0
    for name, cell in netlist.cells.items():
        if cell.startswith("SDF"):
            pin = "SE"
        elif cell in netlist.blocks:
            pin = scan_enable
        else:
            continue
        enables += 1
        net = netlist.pins.get(name, {}).get(pin)
        cause = f"its {pin} is open" if net is None else follows(netlist, net, port_net, memo)
        if cause:
            faults.append(f"{label} {name}/{pin} does not follow {scan_enable}: {cause}")
    reached = ", ".join(f"{count} {kind}" for kind, count in found.items())
    verdict = "holds" if len(faults) == before else "fails"
    print(f"{label}: the {len(inputs)} chain inputs reach {reached}; {enables} scan enables checked against "
          f"{scan_enable}; the proof for the functional mode {verdict}")


def port_bit(module, base, index):
    bits = module.bits(base)
    if base not in module.directions:
        raise kit.CheckError(f"{module.name} has no port {base}")
    name = f"{base}[{index}]" if len(bits) > 1 or bits[0] != base else base
    if name not in bits:
        raise kit.CheckError(f"{module.name} has no port bit {name}")
    return name


def verify_chains(label, netlist, chains, block_chains, faults):
    """{chain: (length, inverters on the path, port bit)} from the flow's list and the netlist together."""
    expected = {}
    for chain, (clock, members) in sorted(chains.items()):
        start = port_bit(netlist.module, "scan_in", chain)
        wanted_end = port_bit(netlist.module, "scan_out", chain)
        flops, crossings, inverters, end, fault = netlist.trace(start, block_chains)
        inside = sum(block_chains[index][0] for _, index in crossings)
        expected[chain] = (len(members) + inside, inverters, wanted_end)
        if fault:
            faults.append(f"{label} chain {chain}: {fault}")
        elif end != wanted_end:
            faults.append(f"{label} chain {chain}: reaches {end}, not {wanted_end}")
        elif flops != members:
            first = next((index for index, pair in enumerate(zip(flops, members)) if pair[0] != pair[1]),
                         min(len(flops), len(members)))
            faults.append(f"{label} chain {chain}: the netlist's order leaves the flow's list at flop {first} "
                          f"({len(flops)} traced, {len(members)} listed)")
        crossing_text = f" through {', '.join(f'{name} chain {index}' for name, index in crossings)}" if crossings else ""
        print(f"{label} chain {chain} ({clock}): {len(members)} flops{crossing_text}, "
              f"{expected[chain][0]} in all, {inverters} inverters on the path")
    return expected


def testbench(module, clocks, cycles, test_mode, scan_enable, pattern_file, output_file):
    lines = ["`timescale 1ns/10ps", "module owncheck_scan_tb;"]
    connections = []
    held = []
    for port in module.ports:
        msb, lsb = module.declared.get(port, (None, None))
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
        if module.directions[port] == "input" and port not in clocks + [test_mode, scan_enable, "scan_in"]:
            held.append(port)
    lines.append("  reg [" + str(len(module.bits("scan_in")) - 1) + f":0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer out;")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    lines.append(f'    out = $fopen("{output_file}", "w");')
    lines += [f"    {port} = 0;" for port in held]
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines.append(f"    {test_mode} = 1;")
    lines.append(f"    {scan_enable} = 1;")
    lines.append("    scan_in = pattern[0];")
    lines.append("    #5;")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines.append("      #4;")
    lines.append('      $fdisplay(out, "%b", scan_out);')
    lines.append(f"      if (cycle < {cycles}) scan_in = pattern[cycle];")
    lines.append("      #1;")
    lines.append("    end")
    lines.append("    $fclose(out);")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def normalized(source, target):
    """A copy of a netlist with every Vt flavour named as the regular-Vt cell of the kit's models."""
    text = pathlib.Path(source).read_text(errors="replace")
    text = re.sub(r"^(\s*\w+_ASAP7_75t_)(L|SL|SRAM)(\s)", r"\1R\3", text, flags=re.M)
    pathlib.Path(target).write_text(text)
    return target


def measure(stream, pattern, window):
    """(delay, inversion) at which the output repeats the input for the whole window, or None."""
    cycles = len(stream)
    for delay in range(1, cycles - window + 1):
        for inversion in (0, 1):
            if all(stream[edge - 1] == str(pattern[edge - delay] ^ inversion) for edge in range(delay, cycles + 1)):
                return delay, inversion
    return None


def simulate(args, work, level_module, netlists, chains, expected, cell_models):
    compiler = shutil.which("iverilog")
    if compiler is None:
        raise kit.CheckError("iverilog is not installed")
    runner = pathlib.Path(compiler).with_name("vvp")
    version = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if match is None or int(match.group(1)) < MINIMUM_ICARUS:
        raise kit.CheckError(f"{compiler} is not Icarus {MINIMUM_ICARUS} or later, which the kit's models need")

    clocks = sorted({clock for clock, _ in chains.values()})
    for clock in clocks:
        if level_module.directions.get(clock) != "input":
            raise kit.CheckError(f"chain clock {clock} is no input of {level_module.name}")
    width = len(level_module.bits("scan_in"))
    cycles = max(length for length, _, _ in expected.values()) + EXTRA_CYCLES
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    output_file = work / "scan_out.txt"
    if output_file.exists():
        output_file.unlink()
    bench = work / "scan_tb.v"
    bench.write_text(testbench(level_module, clocks, cycles, args.test_mode, args.scan_enable,
                               pattern_file, output_file))

    sources = [str(path) for path in cell_models] + [str(kit.ROOT / MACRO_MODEL)]
    sources += [str(normalized(path, work / f"netlist_{index}.v")) for index, path in enumerate(netlists)]
    sources.append(str(bench))
    command_file = work / "sources.f"
    command_file.write_text("+timescale+1ns/10ps\n" + "\n".join(sources) + "\n")
    image = work / "scan.vvp"
    if image.exists():
        image.unlink()
    compile_log = work / "compile.log"
    kit.run_tool([compiler, "-g2012", "-s", "owncheck_scan_tb", "-o", str(image), "-c"], str(command_file),
                 str(compile_log), COMPILE_SECONDS)
    if not image.is_file():
        raise kit.CheckError(f"iverilog wrote no image, see {compile_log}")
    run_log = work / "run.log"
    lines = kit.run_tool([str(runner), "-n"], str(image), str(run_log), RUN_SECONDS)
    if "SHIFT DONE" not in lines:
        raise kit.CheckError(f"the simulation did not finish, see {run_log}")

    rows = output_file.read_text().split()
    if len(rows) != cycles or any(len(row) != width or not re.fullmatch(r"[01xz]+", row) for row in rows):
        raise kit.CheckError(f"unparsed output in {output_file}: {len(rows)} rows of {cycles}")
    results = {}
    for chain, (_, _, port) in expected.items():
        index = int(re.sub(r"\D", "", port) or 0)
        stream = [row[width - 1 - index] for row in rows]
        results[chain] = measure(stream, [row[index] for row in pattern], MATCH_WINDOW)
    return cycles, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt of the level")
    block = parser.add_mutually_exclusive_group()
    block.add_argument("--block-netlist", help="netlist of the hardened partition a top instantiates")
    block.add_argument("--block-odb")
    parser.add_argument("--block-chains", help="the partition's scan_chains.txt")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--work", default=str(kit.ROOT / "build" / "owncheck"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    level = args.level

    try:
        work = pathlib.Path(args.work).resolve() / level / "scan_shift"
        work.mkdir(parents=True, exist_ok=True)
        cell_models, outputs = models(work)
        netlist_path = write_netlist(args.odb, work / "level.v", args.threads) if args.odb else \
            pathlib.Path(kit.need_file(args.netlist, "netlist"))
        netlists = [netlist_path]
        blocks = {}
        block_chains = {}
        faults = []
        if args.block_netlist or args.block_odb:
            if not args.block_chains:
                raise kit.CheckError("a partition netlist needs --block-chains")
            block_path = write_netlist(args.block_odb, work / "block.v", args.threads) if args.block_odb else \
                pathlib.Path(kit.need_file(args.block_netlist, "partition netlist"))
            netlists.insert(0, block_path)
            block_modules = verilog_netlist.read(block_path)
            if len(block_modules) != 1:
                raise kit.CheckError(f"{block_path} holds {len(block_modules)} modules, one expected")
            block_module = next(iter(block_modules.values()))
            blocks[block_module.name] = block_module
            block_netlist = Netlist(block_module, outputs, {})
            block_list = read_chains(args.block_chains)
            expected_block = verify_chains(block_module.name, block_netlist, block_list, {}, faults)
            enable_proof(block_module.name, block_netlist, args.scan_enable, faults)
            block_chains = {chain: (length, inverters) for chain, (length, inverters, _) in expected_block.items()}

        modules = verilog_netlist.read(netlist_path)
        if level not in modules:
            raise kit.CheckError(f"{netlist_path} has no module {level}")
        level_module = modules[level]
        level_netlist = Netlist(level_module, outputs, blocks)
        used_blocks = {cell for cell, _, _ in level_module.instances if model_name(cell) not in outputs}
        unknown = used_blocks - set(blocks) - {"fakeram_256x64"}
        if unknown:
            raise kit.CheckError(f"{level} instantiates {sorted(unknown)}, which no netlist or model defines")
        chains = read_chains(args.chains)
        expected = verify_chains(level, level_netlist, chains, block_chains, faults)
        enable_proof(level, level_netlist, args.scan_enable, faults)
        print(f"scan_shift {level}: {netlist_path}, {len(chains)} chains, simulated in Icarus with the kit's models")
        cycles, results = simulate(args, work, level_module, netlists, chains, expected, cell_models)
    except (kit.CheckError, verilog_netlist.NetlistError, OSError, ValueError) as error:
        print(f"SCAN_SHIFT FAIL {level}: {error}")
        sys.exit(1)

    lengths = []
    # Every SDFH flop has only QN, so a chain of odd length delivers its input inverted.
    for chain, (length, inverters, port) in sorted(expected.items()):
        inversion = length % 2
        measured = results[chain]
        wanted = f"{length} cycles{' inverted' if inversion else ''}"
        if measured is None:
            faults.append(f"chain {chain}: the pattern never arrives at {port} within {cycles} cycles")
            print(f"chain {chain}: {wanted} expected at {port}, nothing arrives")
            continue
        delay, inverted = measured
        seen = f"{delay} cycles{' inverted' if inverted else ''}"
        print(f"chain {chain}: {wanted} expected at {port}, {seen} measured")
        if delay != length:
            faults.append(f"chain {chain}: {delay} cycles, not {length}")
        elif inverted != inversion:
            faults.append(f"chain {chain}: arrives {'inverted' if inverted else 'upright'}, "
                          f"{'inverted' if inversion else 'upright'} expected of {length} flops "
                          f"({inverters} inverters on the path)")
        lengths.append(str(delay))
    figures = f"{len(expected)} chains, {sum(length for length, _, _ in expected.values())} flops, lengths {' '.join(lengths)}"
    if faults:
        for fault in faults[1:]:
            print(f"fault: {fault}")
        print(f"SCAN_SHIFT FAIL {level}: {faults[0]}; {figures}")
        sys.exit(1)
    print(f"SCAN_SHIFT PASS {level}: {figures}")


if __name__ == "__main__":
    main()
