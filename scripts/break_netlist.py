#!/usr/bin/env python3

import argparse
import re
import sys


# start and end of the first instance whose cell and name match the pattern
def instance_block(text, pattern):
    match = re.search(r"^\s*" + pattern + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance matches {pattern}")
    return match.start(), match.end()


def reconnect_scan_input(text, index):
    # SI of one scan flop takes the flop's own D net, which cuts its chain
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", text, re.M))
    if len(flops) <= index:
        sys.exit(f"only {len(flops)} scan flops")
    start, end = instance_block(text[flops[index].start():], r"SDFH\w+\s+" + re.escape(flops[index].group(1)))
    start += flops[index].start()
    end += flops[index].start()
    block = text[start:end]
    data = re.search(r"\.D\(([^()]*)\)", block).group(1)
    changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({data})", block)
    print(f"{flops[index].group(1).strip()}: SI now on {data.strip()}")
    return text[:start] + changed + text[end:]


def delay_clock(text, instance, stages, cell):
    # a chain of buffers between the clock net and one tile's clock pin
    start, end = instance_block(text, r"mrs_tile\s+" + re.escape(instance))
    block = text[start:end]
    clock = re.search(r"\.clk_core\(([^()]*)\)", block).group(1).strip()
    delayed = [f"selftest_clock_{stage}" for stage in range(stages)]
    changed = re.sub(r"\.clk_core\([^()]*\)", lambda _: f".clk_core({delayed[-1]})", block)
    chain = "".join(f"  wire {net};\n" for net in delayed)
    source = clock
    for stage, net in enumerate(delayed):
        chain += f"  {cell} selftest_delay_{stage} (.A({source}), .Y({net}));\n"
        source = net
    text = text[:start] + chain + changed + text[end:]
    print(f"{instance}/clk_core: {stages} x {cell} after {clock}")
    return text


def delay_flop(text, instance, stages, cell):
    # a chain of buffers between one register's clock net and its clock pin
    name = "\\" + instance + " " if not instance.startswith("\\") else instance + " "
    start, end = instance_block(text, r"\w+\s+" + re.escape(name))
    block = text[start:end]
    clock = re.search(r"\.CLK\(([^()]*)\)", block).group(1).strip()
    delayed = [f"selftest_flop_clock_{stage}" for stage in range(stages)]
    changed = re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({delayed[-1]})", block)
    chain = "".join(f"  wire {net};\n" for net in delayed)
    source = clock + " " if clock.startswith("\\") else clock
    for stage, net in enumerate(delayed):
        chain += f"  {cell} selftest_flop_delay_{stage} (.A({source}), .Y({net}));\n"
        source = net
    text = text[:start] + chain + changed + text[end:]
    print(f"{instance}/CLK: {stages} x {cell} after {clock}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--scan-input", type=int, help="index of the scan flop whose SI is reconnected")
    parser.add_argument("--delay-clock", help="tile instance whose clock is delayed")
    parser.add_argument("--delay-flop", help="register whose clock pin is delayed")
    parser.add_argument("--stages", type=int, default=24)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    args = parser.parse_args()
    with open(args.input) as netlist:
        text = netlist.read()
    if args.scan_input is not None:
        text = reconnect_scan_input(text, args.scan_input)
    if args.delay_clock:
        text = delay_clock(text, args.delay_clock, args.stages, args.cell)
    if args.delay_flop:
        text = delay_flop(text, args.delay_flop, args.stages, args.cell)
    with open(args.output, "w") as netlist:
        netlist.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
