#!/usr/bin/env python3
import argparse
import os
import re
import sys

# chains of each level, the clock pins that shift them, the inputs held
# while they shift, and the partitions whose netlists a level takes. At the
# top, test mode bypasses the reset synchronizers and gives the sensor the
# shift clock; the resets are held released.
LEVELS = {
    "lane": {"module": "fom_lane", "chains": 4, "clocks": ["clk"], "held": {"scan_en": 1}, "partitions": []},
    "switch": {"module": "fom_switch", "chains": 4, "clocks": ["clk", "hclk"], "held": {"scan_en": 1},
               "partitions": []},
    "top": {"module": "fom_top", "chains": 22, "clocks": ["clk", "hclk"],
            "held": {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}, "partitions": ["lane", "switch"]},
}

# modules that the bench compiles from models of its own: the sram models and
# the sensor, a black box without scan
MACROS = ["fakeregfile_128x64", "fakeregfile_32x46"]
BLACK_BOXES = ["fom_tvsensor"]

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

PATTERN_CYCLES = 256


class ScanError(Exception):
    pass


def parse_module(path, name):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(name) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ScanError(f"module {name} not found in {path}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports[port.strip()] = (direction, width)
    instances = []
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            assigns[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("input", "output", "wire", "module"):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)))
            instances.append((instance.group(1), instance.group(2), pins))
    return ports, instances, assigns


# nets of an instance's bus pin, least significant bit first; the netlist
# writes the pin as a concatenation, most significant bit first
def connection_bits(instance, pin, connection, width):
    if connection is None:
        raise ScanError(f"{instance} has no {pin} connection")
    text = connection.strip()
    items = [item.strip() for item in text[1:-1].split(",")] if text.startswith("{") else [text]
    if text.startswith("{") != text.endswith("}") or len(items) != width:
        raise ScanError(f"{instance} {pin} is not connected to {width} bits: {text}")
    for item in items:
        if not item or re.search(r"\[\d+:\d+\]$", item):
            raise ScanError(f"{instance} {pin} has a connection that is not a single bit: {item}")
    return list(reversed(items))


# partitions are given as the traced chains of their netlists, each chain
# one stage of the chain that crosses it
def trace_chains(level, ports, instances, assigns, partitions):
    count = LEVELS[level]["chains"]
    if "scan_in" not in ports or ports["scan_in"][1] != f"[{count - 1}:0]":
        raise ScanError(f"scan_in is not [{count - 1}:0] in the netlist")
    if "scan_out" not in ports or ports["scan_out"][1] != f"[{count - 1}:0]":
        raise ScanError(f"scan_out is not [{count - 1}:0] in the netlist")

    # loads of each net: scan inputs of flops and of partitions' chains, and
    # buffers or inverters that pass the chain on
    scan_loads = {}
    pass_loads = {}
    flops = []
    partition_chains = []
    for cell, name, pins in instances:
        if cell.startswith("SDFH"):
            flops.append(name)
            scan_loads.setdefault(pins.get("SI", ""), []).append((name, pins.get("QN"), 1, 1))
        elif cell in partitions:
            partition = partitions[cell]
            width = len(partition["chains"])
            inputs = connection_bits(name, "scan_in", pins.get("scan_in"), width)
            outputs = connection_bits(name, "scan_out", pins.get("scan_out"), width)
            for index, length, inversion, _ in partition["chains"]:
                stage = f"{name} chain {index}"
                partition_chains.append(stage)
                scan_loads.setdefault(inputs[index], []).append((stage, outputs[index], length, inversion))
        elif re.match(r"(BUF|HB\d|INV)", cell):
            pass_loads.setdefault(pins.get("A", ""), []).append((cell.startswith("INV"), pins.get("Y")))
    outputs = {}
    for target, source in assigns.items():
        outputs.setdefault(source, []).append(target)

    chains = []
    on_chain = set()
    for index in range(count):
        net = f"scan_in[{index}]"
        members = []
        length = 0
        inversions = 0
        crossed = []
        while True:
            # what this net reaches through buffers and inverters
            reached = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for stage, output, stage_length, stage_inversion in scan_loads.get(current, []):
                    reached.append(("stage", stage, output, parity, stage_length, stage_inversion))
                for target in outputs.get(current, []) + ([current] if current.startswith("scan_out[") else []):
                    if target == f"scan_out[{index}]":
                        reached.append(("port", target, None, parity, 0, 0))
                    elif target.startswith("scan_out["):
                        raise ScanError(f"chain {index} reaches {target}")
                for inverting, output in pass_loads.get(current, []):
                    frontier.append((output, parity ^ int(inverting)))
            if len(reached) == 0:
                raise ScanError(f"chain {index} cannot be traced past {members[-1] if members else net}")
            if len(reached) > 1:
                names = ", ".join(item[1] for item in reached[:4])
                raise ScanError(f"chain {index} forks after {members[-1] if members else net} into {names}")
            kind, name, output, parity, stage_length, stage_inversion = reached[0]
            inversions += parity + stage_inversion
            if kind == "port":
                break
            if name in on_chain:
                raise ScanError(f"{name} is on chain {index} twice or on two chains")
            on_chain.add(name)
            members.append(name)
            length += stage_length
            if name in partition_chains:
                crossed.append(name)
            net = output
        if not members:
            raise ScanError(f"chain {index} holds no flop")
        chains.append((index, length, inversions % 2, crossed))

    missing = [name for name in flops if name not in on_chain]
    if missing:
        raise ScanError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    missing = [name for name in partition_chains if name not in on_chain]
    if missing:
        raise ScanError(f"{len(missing)} partition chains on no chain, first {missing[0]}")
    return chains


# every instance is a kit cell, an sram, the sensor, or a partition whose
# netlist is given, and connects only pins that its partition has
def check_modules(netlist, instances, cells, partitions):
    for cell, name, pins in instances:
        if cell in cells or cell in MACROS or cell in BLACK_BOXES:
            continue
        if cell not in partitions:
            raise ScanError(f"{name} in {netlist} is a {cell}, which is no kit cell, and no netlist of it is given")
        unknown = sorted(pin for pin in pins if pin not in partitions[cell]["ports"])
        if unknown:
            raise ScanError(f"{name} connects pins that {cell} does not have: {' '.join(unknown[:8])}")


def write_bench(path, level, ports, chains):
    top = LEVELS[level]["module"]
    clocks = LEVELS[level]["clocks"]
    held = LEVELS[level]["held"]
    for port in clocks + list(held):
        if port not in ports or ports[port][0] != "input":
            raise ScanError(f"input {port} not found in the netlist")
    longest = max(length for _, length, _, _ in chains)
    connections = []
    for port, (direction, _) in sorted(ports.items()):
        if port in clocks:
            connections.append(f".{port}(shift_clk)")
        elif port in held:
            connections.append(f".{port}(1'b{held[port]})")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    count = LEVELS[level]["chains"]
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        "  reg shift_clk = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  integer cycle;",
        "  integer errors = 0;",
        "  integer checked = 0;",
        f"  integer length [0:{count - 1}];",
        f"  integer parity [0:{count - 1}];",
        "",
        f"  {top} dut (" + ", ".join(connections) + ");",
        "",
        "  function automatic bit pattern(input integer chain, input integer position);",
        "    reg [31:0] value;",
        "    value = position * 32'h9E3779B1 + chain * 32'h85EBCA77;",
        "    value = value ^ (value >> 15);",
        "    value = value * 32'h2C1B3C6D;",
        "    value = value ^ (value >> 12);",
        "    return value[7];",
        "  endfunction",
        "",
        "  // 10 ns shift clock; scan_in changes and scan_out is sampled at the falling edge",
        "  always #5 shift_clk = ~shift_clk;",
        "",
        "  initial begin",
    ]
    for index, length, inversion, _ in chains:
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    parity[{index}] = {inversion};")
    lines += [
        f"    for (cycle = 0; cycle < {longest + PATTERN_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge shift_clk);",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        if (cycle >= length[chain] && cycle < length[chain] + " + str(PATTERN_CYCLES) + ") begin",
        "          checked++;",
        "          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ parity[chain][0])) begin",
        "            errors++;",
        "            if (errors <= 20) begin",
        "              $display(\"SCAN SHIFT FAIL chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,",
        "                       scan_out[chain], pattern(chain, cycle - length[chain]) ^ parity[chain][0]);",
        "            end",
        "          end",
        "        end",
        "        scan_in[chain] = pattern(chain, cycle);",
        "      end",
        "    end",
        f"    if (errors == 0 && checked == {count * PATTERN_CYCLES}) begin",
        "      $display(\"SCAN SHIFT PASS: %0d bits checked\", checked);",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL: %0d mismatches in %0d bits\", errors, checked);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# the kit's models are RVT only; LVT and SLVT cells get copies of the same functions
# the kit's models have no delay, so a register's output changes in the same
# time step as its clock, a few events after it. A register whose clock
# passes more buffers than that of the register ahead of it on the chain then
# takes the new bit, and the chain loses one: run r10's top chain 20 runs from
# registers behind 17 clock cells to registers behind 23 (the sensor
# sequencer's divider, the request stations behind their clock gates), and
# its flush put out the wrong bit 130 times in 5,632. Each register and latch
# gets 10 ps from clock to output, after every clock edge of its time step
# has arrived; the clock gates keep none, so the clock tree still has no delay
def clock_to_output(text):
    def delay(match):
        module = match.group(0)
        if not re.match(r"module\s+(DFF|SDF|DHL|DLL|ASYNC)", module):
            return module
        module, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", module, flags=re.M)
        if count != 1:
            name = re.match(r"module\s+(\w+)", module).group(1)
            raise ScanError(f"{name}: {count} output buffers in the kit's model, one expected")
        return module
    return re.sub(r"^module\s.*?^endmodule", delay, text, flags=re.S | re.M)


def write_models(path, model_directory):
    cells = set()
    with open(path, "w") as handle:
        for name in KIT_MODELS:
            source = os.path.join(model_directory, name)
            if not os.path.isfile(source):
                raise ScanError(f"cell models not found: {source}")
            text = clock_to_output(open(source).read())
            handle.write(text + "\n")
            cells.update(re.findall(r"^module\s+(\w+)", text, re.M))
            modules = re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)
            for flavour in ("L", "SL"):
                for module in modules:
                    copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1)
                    cells.add(re.match(r"module\s+(\w+)", copy).group(1))
                    handle.write(copy + "\n")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("directory")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")
    level = arguments.level
    names = [level] + LEVELS[level]["partitions"]
    if len(arguments.netlists) != len(names):
        raise ScanError(f"{level} takes {len(names)} netlists ({', '.join(names)}), given {len(arguments.netlists)}")
    os.makedirs(arguments.directory, exist_ok=True)
    cells = write_models(os.path.join(arguments.directory, "cells.v"),
                         os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell"))

    # each partition's own chains first
    partitions = {}
    for name, netlist in zip(names[1:], arguments.netlists[1:]):
        module = LEVELS[name]["module"]
        ports, instances, assigns = parse_module(netlist, module)
        check_modules(netlist, instances, cells, {})
        chains = trace_chains(name, ports, instances, assigns, {})
        partitions[module] = {"ports": ports, "chains": chains}
        print(f"{module}: {sum(chain[1] for chain in chains)} scan flops on {len(chains)} chains, "
              f"lengths {' '.join(str(chain[1]) for chain in chains)}")

    ports, instances, assigns = parse_module(arguments.netlists[0], LEVELS[level]["module"])
    check_modules(arguments.netlists[0], instances, cells, partitions)
    chains = trace_chains(level, ports, instances, assigns, partitions)
    for index, length, inversion, crossed in chains:
        through = f" through {', '.join(crossed)}" if crossed else ""
        print(f"chain {index}: {length} flops{through}, scan_out {'inverted' if inversion else 'true'}")
    print(f"{sum(chain[1] for chain in chains)} scan flops on {len(chains)} chains")
    write_bench(os.path.join(arguments.directory, "scan_shift_tb.v"), level, ports, chains)


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
