# ==============================================================================
# leakage.py -- TT leakage by flavour and unit from sign-off power
# ==============================================================================

import argparse
import collections
import csv
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
LEF_FILES += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_128x64")]
COLUMNS = ("instance", "cell", "leakage_w")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS = {"CLK", "clk"}
CLOCK_TREE = "(clock tree)"
TOP = "(top)"
# Spare cells and the ties that hold their inputs, found by name; a reserve
# for metal-only ECOs, counted apart from the design's own cells.
SPARES = "(spare cells)"
SPARE = re.compile(r"^spare_")


class LeakageError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_power(path):
    """{instance: (cell, leakage in W)} from a sign-off power/instances.tsv."""
    with open(path, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (rows.fieldnames or [])]
        if missing:
            raise LeakageError(f"{path}: no column {', '.join(missing)}")
        power = {}
        for number, row in enumerate(rows, 2):
            try:
                leakage = float(row["leakage_w"])
            except (TypeError, ValueError):
                raise LeakageError(f"{path}:{number}: leakage {row['leakage_w']!r} is not a number")
            if leakage < 0 or not row["instance"] or not row["cell"]:
                raise LeakageError(f"{path}:{number}: unreadable row")
            power[row["instance"]] = (row["cell"], leakage)
    if not power:
        raise LeakageError(f"{path} holds no instance")
    return power


def output_pins(paths):
    """{master: set of output pin names} from the LEF views."""
    outputs = {}
    for path in paths:
        master, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    if not outputs:
        raise LeakageError("no LEF view read")
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """[(instance, master, {pin: [net, ...]})] from a flat Verilog netlist."""
    with open(path) as netlist:
        text = netlist.read()
    cells = []
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for found in statement.finditer(text):
        master, instance, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [net for net in nets.strip("{}").split(",")]
            else:
                nets = [nets]
            pins[pin] = [net.strip() for net in nets if net.strip()]
        cells.append((unescape(instance), master, pins))
    if not cells:
        raise LeakageError(f"{path} holds no cell")
    return cells


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def hierarchy(instance):
    """The module path of a hierarchical name, without its leaf."""
    if instance.startswith(("clkbuf_", "clkload", "clknet_")):
        return None
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) < 2 or not re.match(r"^(u_|g_)", parts[0]):
        return None
    return ".".join(parts[:-1])


def units(cells, outputs):
    """{instance: unit}, and how many were named against found by connection.

    Spare cells and their ties, by name, form a unit of their own. Registers
    and macros keep their module path in the flat netlist; other
    cells take the unit of the nearest such cell that they feed, and cells
    that feed none take the unit of their drivers. The clock network is
    traced from the clock pins first, so that it is not spread over the
    units of its sinks.
    """
    drivers = {}
    for instance, master, pins in cells:
        if master not in outputs:
            raise LeakageError(f"no LEF view of {master}")
        for pin, nets in pins.items():
            if pin in outputs[master]:
                for net in nets:
                    drivers[net] = instance
    by_name = {instance: (master, pins) for instance, master, pins in cells}

    unit = {instance: SPARES for instance, master, pins in cells if SPARE.match(instance)}
    queue = collections.deque()
    for instance, master, pins in cells:
        if instance in unit:
            continue
        for pin, nets in pins.items():
            if pin in CLOCK_PINS and pin not in outputs[master]:
                queue.extend(drivers[net] for net in nets if net in drivers)
    while queue:
        instance = queue.popleft()
        if instance in unit:
            continue
        unit[instance] = CLOCK_TREE
        master, pins = by_name[instance]
        inputs = [pin for pin in pins if pin not in outputs[master]]
        follow = inputs if len(inputs) == 1 else [pin for pin in inputs if pin in CLOCK_PINS]
        for pin in follow:
            queue.extend(drivers[net] for net in pins[pin] if net in drivers)

    named = 0
    for instance, master, pins in cells:
        path = hierarchy(instance)
        if path and instance not in unit:
            unit[instance] = path
            named += 1
            queue.append(instance)
    while queue:
        instance = queue.popleft()
        master, pins = by_name[instance]
        for pin, nets in pins.items():
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and driver not in unit:
                    unit[driver] = unit[instance]
                    queue.append(driver)

    changed = True
    while changed:
        changed = False
        for instance, master, pins in cells:
            if instance in unit:
                continue
            for pin, nets in pins.items():
                found = [unit[drivers[net]] for net in nets if net in drivers and drivers[net] in unit]
                if pin not in outputs[master] and found:
                    unit[instance] = found[0]
                    changed = True
                    break
    for instance, master, pins in cells:
        unit.setdefault(instance, TOP)
    return unit, named


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def totals(power, unit):
    flavours = collections.defaultdict(lambda: [0, 0.0])
    modules = collections.defaultdict(lambda: [0, 0.0])
    missing = []
    for instance, (cell, leakage) in power.items():
        if PHYSICAL.match(cell):
            continue
        found = FLAVOUR.search(cell)
        flavour = found.group(1) if found else "macro" if cell.startswith("fake") else None
        if flavour is None:
            raise LeakageError(f"{instance}: cell {cell} names no flavour")
        if instance not in unit:
            missing.append(instance)
            continue
        flavours[flavour][0] += 1
        flavours[flavour][1] += leakage
        if flavour != "macro":
            modules[unit[instance]][0] += 1
            modules[unit[instance]][1] += leakage
    if missing:
        raise LeakageError(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    return flavours, modules


def table(title, keys, runs):
    heads = ["cells", "uW"] * len(runs)
    lines = [title]
    if len(runs) == 2:
        lines.append(f"{'':<40}{'before':>24}{'after':>24}")
    lines += [f"{'':<40}" + "".join(f"{head:>12}" for head in heads) + ("   change" if len(runs) == 2 else "")]
    for key in keys:
        row = f"{key:<40}"
        for run in runs:
            count, leakage = run.get(key, (0, 0.0))
            row += f"{count:>12d}{leakage * 1e6:>12.3f}"
        if len(runs) == 2:
            before = runs[0].get(key, (0, 0.0))[1]
            after = runs[1].get(key, (0, 0.0))[1]
            row += f"  {100.0 * (after - before) / before:+7.1f}%" if before else f"{'':>9}"
        lines.append(row)
    row = f"{'total':<40}"
    for run in runs:
        row += f"{sum(value[0] for value in run.values()):>12d}{sum(value[1] for value in run.values()) * 1e6:>12.3f}"
    if len(runs) == 2:
        before = sum(value[1] for value in runs[0].values())
        after = sum(value[1] for value in runs[1].values())
        row += f"  {100.0 * (after - before) / before:+7.1f}%"
    lines.append(row)
    return lines


def main():
    parser = argparse.ArgumentParser(description="TT leakage by flavour and unit")
    parser.add_argument("--netlist", required=True, help="flat Verilog of the final database")
    parser.add_argument("--out", help="report file")
    parser.add_argument("power", nargs="+", help="power/instances.tsv, before and after")
    args = parser.parse_args()
    if len(args.power) > 2:
        parser.error("give one or two power tables")

    try:
        cells = read_netlist(args.netlist)
        unit, named = units(cells, output_pins(LEF_FILES))
        runs = []
        for path in args.power:
            power = read_power(path)
            absent = [instance for instance in unit if instance not in power]
            if absent:
                raise LeakageError(f"{path} leaves out {len(absent)} cells of the netlist, such as {absent[0]}")
            runs.append(totals(power, unit))
    except (LeakageError, OSError) as error:
        print(f"leakage: {error}", file=sys.stderr)
        return 1

    labels = " against ".join(args.power)
    lines = [f"TT leakage from {labels}", ""]
    lines += table("by flavour", [key for key in ("SL", "L", "R", "macro") if any(key in run[0] for run in runs)],
                   [run[0] for run in runs])
    lines.append("")
    modules = sorted({key for run in runs for key in run[1]}, key=lambda key: -runs[0][1].get(key, (0, 0.0))[1])
    lines += table("standard cells by unit", modules, [run[1] for run in runs])
    spares = sum(1 for value in unit.values() if value == SPARES)
    lines += ["", f"units: {named} cells by their own name, {spares} spare cells by theirs, "
                  f"{len(unit) - named - spares} by connection or clock tracing"]
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
