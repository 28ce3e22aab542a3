#!/usr/bin/env python3
"""models.py -- the block's Liberty timing models from its flat timing.

Reads the table that flow/models.tcl measured at one corner and writes two
models of the cell lamballe_dme:

  NAME_CORNER.lib        late: setup, hold and recovery requirements, both
                         clock insertion arcs, and the late clock to output;
                         read with read_liberty -max
  NAME_CORNER_early.lib  early: the same requirements and insertion arcs,
                         and the early clock to output; read with -min

Every figure is the flat timing of the routed block with the SDC's derates
and on-chip variation, counted from the block's pins (flow/port_timing.tcl),
without the clock uncertainty, which the top applies itself.

Tables. A setup or hold requirement is a table over the data pin's slew and
the clock pin's slew; the clock to output over the clock pin's slew and the
output load; the insertion arcs over the clock pin's slew; a reset's
recovery over its pin's slew. A pin's slew is the one that a top's timer
finds when a cell drives the pin's capacitance: the cell's output
transition at that capacitance and the extra load, read from the kit's
Liberty as the timer reads it (bilinear, extended past the table's edge,
input slew 0). The points are flat timings with the SDC's driving cell
(BUFx4) under more load on the port and with stronger cells; the SDC's own
point is one of them. Each table is the sum of a data part (measured with
the clock at the SDC's drive) and a clock part (measured with the data at
the SDC's drive or load); the flat timing at two corners of each table
shows how far the sum holds, and is written to the summary.

The flat timing was also measured between the points; where linear reading
of a table would be on the optimistic side of a measured figure, the two
points around it are moved by that amount to the pessimistic side, and the
moves are written to the summary. Beyond the points the models state
max_transition and max_capacitance.

usage: models.py TABLE CORNER OUT_DIR --driver-lib LIB [--summary FILE]
"""

import argparse
import collections
import gzip
import math
import re
import sys

DESIGN = "lamballe_dme"
# the SDC's driving cell (set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y)
SDC_DRIVER = "BUFx4_ASAP7_75t_R"
DRIVE_POINTS = [("BUFx16f_ASAP7_75t_R", 0.0), ("BUFx8_ASAP7_75t_R", 0.0)] + \
    [(SDC_DRIVER, load) for load in (2.0, 5.0, 10.0, 20.0, 40.0, 80.0)]
CLOCK_POINTS = [("BUFx16f_ASAP7_75t_R", 0.0), ("BUFx8_ASAP7_75t_R", 0.0)] + \
    [(SDC_DRIVER, load) for load in (10.0, 20.0, 40.0)]
LOAD_POINTS = [2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32]
SDC_LOAD = 4.0
# Half the 184.32 fF limit of the output buffers, which also drive the wire
# inside the block.
MAX_CAPACITANCE = 92.16
# Two points closer than this are one point.
SAME = 0.01
CORNERS = {"SS": (0.63, 100.0), "FF": (0.77, 0.0)}
CLOCKS = ("core_clk", "ring_clk")
STATIC = ("scan_en", "test_mode")
# pessimistic direction of each figure: +1 larger is safer, -1 smaller is
SAFE = {"setup": 1, "hold": 1, "recovery": 1, "late": 1, "early": -1}


def fail(message):
    print(f"MODELS FAIL: {message}")
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                fail(f"{path}:{number}: {len(fields)} fields, 10 expected")
            rows.append(fields)
    if not rows:
        fail(f"{path} holds no figure")
    return rows


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{what}: {text}")
    return value


def segment(index, x):
    """The table segment that reads x, the end ones past the edges."""
    if x <= index[0]:
        return 0
    if x >= index[-1]:
        return len(index) - 2
    return max(k for k in range(len(index) - 1) if index[k] <= x)


def interpolate(index, values, x):
    """Linear reading of a one-axis table, as a timer reads it."""
    i = segment(index, x)
    x0, x1 = index[i], index[i + 1]
    y0, y1 = values[i], values[i + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def interpolate2(xs, ys, values, x, y):
    """Bilinear reading of a two-axis table (rows along xs)."""
    column = [interpolate(ys, row, y) for row in values]
    return interpolate(xs, column, x)


def build_table(index_xs, sdc_x, sdc_y, measured, safe, what):
    """One axis: the points index_xs with sdc_x merged in, valued from
    measured {x: y} and (sdc_x, sdc_y); then moved towards the safe side until
    no measured point reads optimistic, the SDC's point last. Returns index,
    values, moves {x: amount}, sdc_move."""
    points = dict(measured)
    points[sdc_x] = sdc_y
    index = []
    for x in sorted(list(index_xs) + [sdc_x]):
        if index and abs(x - index[-1]) < SAME:
            continue
        index.append(x)
    if len(index) < 2:
        fail(f"{what}: fewer than two table points")
    values = []
    for x in index:
        if abs(x - sdc_x) < SAME:
            values.append(sdc_y)
            continue
        near = [k for k in points if abs(k - x) < SAME]
        if not near:
            fail(f"{what}: no measured figure at point {x}")
        values.append(max((points[k] for k in near), key=lambda y: safe * y))
    start = list(values)
    for _ in range(100):
        worst = 0.0
        for x, y in points.items():
            if x < index[0] - SAME or x > index[-1] + SAME:
                continue
            shortfall = safe * (y - interpolate(index, values, x))
            if shortfall > 1e-6:
                worst = max(worst, shortfall)
                i = segment(index, x)
                # The SDC's point stays where it was measured while the other
                # end of its segment can carry the move alone (weight of that
                # end at x above 0.2); otherwise both ends move.
                weight = (x - index[i]) / (index[i + 1] - index[i])
                if abs(index[i] - sdc_x) < SAME and weight > 0.2:
                    values[i + 1] += safe * shortfall / weight
                elif abs(index[i + 1] - sdc_x) < SAME and 1 - weight > 0.2:
                    values[i] += safe * shortfall / (1 - weight)
                else:
                    for k in (i, i + 1):
                        values[k] += safe * shortfall
        if worst == 0.0:
            break
    else:
        fail(f"{what}: the table did not settle")
    moves = {x: values[k] - start[k] for k, x in enumerate(index) if abs(values[k] - start[k]) > 1e-9}
    sdc_move = interpolate(index, values, sdc_x) - sdc_y
    return index, values, moves, sdc_move


class Driver:
    """Output transition tables of the kit's buffers, read as the timer reads
    a driving cell: bilinear in input slew and load, extended past the edges."""

    def __init__(self, path, cells):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = handle.read()
        self.path = path
        self.tables = {}
        for cell in cells:
            self.read(cell)

    def read(self, cell):
        text, path = self.text, self.path
        if True:
            start = text.find(f"cell ({cell})")
            if start < 0:
                fail(f"{path} has no cell {cell}")
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            pin = body.find("pin (Y)")
            if pin < 0:
                fail(f"{cell}: no pin Y")
            for edge in ("rise", "fall"):
                match = re.search(edge + r"_transition \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                                  r"\s*values \((.*?)\);", body[pin:], re.S)
                if not match:
                    fail(f"{cell}: no {edge}_transition table")
                slews = [float(v) for v in match.group(1).split(",")]
                loads = [float(v) for v in match.group(2).split(",")]
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    fail(f"{cell}: {edge}_transition table of the wrong shape")
                self.tables[(cell, edge)] = (slews, loads, rows)

    def slew(self, cell, edge, load, input_slew=0.0):
        if (cell, edge) not in self.tables:
            self.read(cell)
        slews, loads, rows = self.tables[(cell, edge)]
        i = segment(slews, input_slew)
        j = segment(loads, load)
        a = (input_slew - slews[i]) / (slews[i + 1] - slews[i])
        b = (load - loads[j]) / (loads[j + 1] - loads[j])
        return ((1 - a) * (1 - b) * rows[i][j] + a * (1 - b) * rows[i + 1][j]
                + a * b * rows[i + 1][j + 1] + (1 - a) * b * rows[i][j + 1])


def fmt(values):
    return ", ".join(f"{v:.3f}" for v in values)


def bit_key(name):
    if "[" in name:
        base, bit = name[:-1].split("[")
        return base, int(bit)
    return name, None


class Model:
    def __init__(self, rows, corner, driver):
        self.corner = corner
        self.driver = driver
        self.inputs = collections.defaultdict(dict)   # (port, edge, kind) -> {point: row}
        self.outputs = collections.defaultdict(dict)  # (port, edge, side) -> {point: row}
        self.clocks = collections.defaultdict(dict)   # (clock, edge, side) -> {point: row}
        self.area = None
        for row in rows:
            kind, port, edge, side, point = row[:5]
            if kind in ("input", "reset"):
                self.inputs[(port, edge, side)][point] = row
            elif kind == "output":
                self.outputs[(port, edge, side)][point] = row
            elif kind == "clock":
                self.clocks[(port, edge, side)][point] = row
            elif kind == "area":
                self.area = number(row[5], "area")
            else:
                fail(f"unknown row kind {kind}")
        if self.area is None:
            fail("the table has no area")
        for clock in CLOCKS:
            for edge in ("rise", "fall"):
                for side in ("early", "late"):
                    if "sdc" not in self.clocks[(clock, edge, side)]:
                        fail(f"no {side} insertion of {clock} {edge}")
        self.check_again()
        self.summary = []      # (what, sdc point, sdc figure, sdc move, moves)
        self.cross = []        # (what, point, model, flat, safe-side difference)
        self.caps = {}         # (port, file side, edge) -> pin capacitance as written
        self.in_tables = {}    # (file side, port, edge, kind) -> (xs, ys or None, values, clock)
        self.max_slew = {}     # (file side, port) -> max_transition
        self.out_tables = {}   # (port, edge, side) -> (ys, loads, values, clock, transitions)
        self.clock_tables = {}  # (file side, clock, edge, side) -> (ys, values)
        self.build()

    def check_again(self):
        """The SDC's point timed again after every sweep gives the same."""
        for group in (self.inputs, self.outputs, self.clocks):
            for key, points in group.items():
                if "sdc_again" not in points:
                    fail(f"{' '.join(key)}: the SDC's point was not timed again")
                first = number(points["sdc"][5], "sdc")
                again = number(points["sdc_again"][5], "sdc again")
                if abs(first - again) > 0.0015:
                    fail(f"{' '.join(key)}: {first} at the SDC's point, {again} when timed again")

    def clock_cap(self, clock, file_side):
        return round(number(self.clocks[(clock, "rise", file_side)]["sdc"][7], f"{clock} cap"), 4)

    def clock_axis(self, clock, edge, file_side, points, sdc_value, safe, what):
        """The clock part of a table: index over the clock pin's slew, values
        from the clock points, with the SDC's drive merged in."""
        cap = self.clock_cap(clock, file_side)
        sdc_y = self.driver.slew(SDC_DRIVER, edge, cap)
        measured = {}
        for point, row in points.items():
            if not point.startswith("clock:"):
                continue
            _, cell, load = point.split(":")
            y = self.driver.slew(cell, edge, cap + number(load, f"{what} point"))
            measured[y] = number(row[5], what)
        index_ys = []
        for cell, load in CLOCK_POINTS:
            if f"clock:{cell}:{load:g}" not in points:
                fail(f"{what}: no figure with the clock pin driven by {cell} and {load:g} fF")
            index_ys.append(self.driver.slew(cell, edge, cap + load))
        return (sdc_y,) + build_table(index_ys, sdc_y, sdc_value, measured, safe, what)

    def cap_row(self, port, edge, file_side):
        """The SDC point's row whose pin load a file states: the setup path's
        in the late model, the hold path's in the early one."""
        for kind in (("setup", "recovery") if file_side == "late" else ("hold", "recovery")):
            if (port, edge, kind) in self.inputs and "sdc" in self.inputs[(port, edge, kind)]:
                return self.inputs[(port, edge, kind)]["sdc"]
        fail(f"{port} {edge}: no figure at the SDC's point")

    def build(self):
        # A timer reads a table at the slews of the analysis that uses it:
        # the data pin's in the max analysis for setup and recovery and in
        # the min one for hold; the clock pin's in the min analysis for
        # setup (its capture edge is early), the max one for hold, the late
        # clock to output and the late insertion, and the min one for the
        # early ones. Each analysis takes the pin loads of its own model
        # (-max the late, -min the early), so the tables are the same in
        # both models and only the clock to output differs.
        for key, points in sorted(self.inputs.items()):
            self.build_input(key, points)
        for (clock, edge, side), points in sorted(self.clocks.items()):
            what = f"{clock} {edge} insertion {side}"
            sdc_value = number(points["sdc"][5], what)
            sdc_y, ys, values, moves, sdc_move = self.clock_axis(clock, edge, side, points, sdc_value, SAFE[side], what)
            for file_side in ("late", "early"):
                self.clock_tables[(file_side, clock, edge, side)] = (ys, values)
            self.summary.append((what, sdc_y, sdc_value, sdc_move, moves))
            top = math.floor(ys[-1] * 10) / 10
            for file_side in ("late", "early"):
                self.max_slew[(file_side, clock)] = min(self.max_slew.get((file_side, clock), top), top)
        for key, points in sorted(self.outputs.items()):
            self.build_output(key, points)

    def build_input(self, key, points):
        port, edge, kind = key
        for file_side in ("late", "early"):
            self.caps[(port, file_side, edge)] = round(number(self.cap_row(port, edge, file_side)[7], f"{port} cap"), 4)
        data_side = "early" if kind == "hold" else "late"
        clock_side = "late" if kind == "hold" else "early"
        cap = self.caps[(port, data_side, edge)]
        sdc = points["sdc"]
        sdc_x = self.driver.slew(SDC_DRIVER, edge, cap)
        sdc_value = number(sdc[5], f"{port} {kind}")
        clock = sdc[9] if sdc[9] != "-" else None
        if clock is None:
            fail(f"{port}: no related clock")
        measured = {}
        for point, row in points.items():
            if point in ("sdc", "sdc_again") or point.startswith(("clock:", "cross:")):
                continue
            cell, _, load = point.partition(":")
            x = self.driver.slew(cell, edge, cap + number(load, f"{port} point"))
            measured[x] = max(measured.get(x, -1e9), number(row[5], f"{port} {kind}"))
        index_xs = []
        for cell, load in DRIVE_POINTS:
            if f"{cell}:{load:g}" not in points:
                fail(f"{port} {edge} {kind}: no figure with {cell} and {load:g} fF")
            index_xs.append(self.driver.slew(cell, edge, cap + load))
        what = f"{port} {edge} {kind}"
        xs, data, moves, sdc_move = build_table(index_xs, sdc_x, sdc_value, measured, SAFE[kind], what)
        self.summary.append((what, sdc_x, sdc_value, sdc_move, moves))
        top = math.floor(xs[-1] * 10) / 10
        for file_side in ("late", "early"):
            self.max_slew[(file_side, port)] = min(self.max_slew.get((file_side, port), top), top)
        if kind == "recovery":
            # counted without the clock's latency: no clock part
            for file_side in ("late", "early"):
                self.in_tables[(file_side, port, edge, kind)] = (xs, None, data, clock)
            return
        what = f"{port} {edge} {kind} over {clock} slew"
        sdc_y, ys, part, moves, sdc_move = self.clock_axis(clock, "rise", clock_side, points, sdc_value, SAFE[kind], what)
        self.summary.append((what, sdc_y, sdc_value, sdc_move, moves))
        values = [[d + c - sdc_value for c in part] for d in data]
        for file_side in ("late", "early"):
            self.in_tables[(file_side, port, edge, kind)] = (xs, ys, values, clock)
        # the flat timing at the tables' corners against the sum
        for point, row in points.items():
            if not point.startswith("cross:"):
                continue
            # cross:DATA_CELL:DATA_LOAD:clock:CLOCK_CELL:CLOCK_LOAD:OUTPUT_LOAD
            fields = point.split(":")
            if len(fields) != 7 or fields[3] != "clock":
                fail(f"{port}: unread point {point}")
            dcell, dload, ccell, cload = fields[1], fields[2], fields[4], fields[5]
            x = self.driver.slew(dcell, edge, cap + float(dload))
            y = self.driver.slew(ccell, "rise", self.clock_cap(clock, clock_side) + float(cload))
            model = interpolate2(xs, ys, values, x, y)
            flat = number(row[5], f"{port} cross")
            self.cross.append((f"{port} {edge} {kind}", point, model, flat, SAFE[kind] * (model - flat)))

    def build_output(self, key, points):
        port, edge, side = key
        sdc = points["sdc"]
        sdc_value = number(sdc[5], f"{port} {side}")
        clock = sdc[9]
        measured = {}
        slews = {}
        for point, row in points.items():
            if point in ("sdc", "sdc_again") or point.startswith(("clock:", "cross:")):
                continue
            load = number(point, f"{port} load")
            measured[load] = number(row[5], f"{port} {side}")
            slews[load] = number(row[6], f"{port} slew")
        for x in LOAD_POINTS:
            if not any(abs(x - k) < SAME for k in measured):
                fail(f"{port} {edge} {side}: no figure at load {x}")
        what = f"{port} {edge} {side}"
        loads, data, moves, sdc_move = build_table(LOAD_POINTS, SDC_LOAD, sdc_value, measured, SAFE[side], what)
        self.summary.append((what, SDC_LOAD, sdc_value, sdc_move, moves))
        slews[SDC_LOAD] = number(sdc[6], f"{port} slew")
        transitions = [slews[min(slews, key=lambda k: abs(k - x))] for x in loads]
        what = f"{port} {edge} {side} over {clock} slew"
        sdc_y, ys, part, moves, sdc_move = self.clock_axis(clock, "rise", side, points, sdc_value, SAFE[side], what)
        self.summary.append((what, sdc_y, sdc_value, sdc_move, moves))
        values = [[d + c - sdc_value for d in data] for c in part]
        self.out_tables[key] = (ys, loads, values, clock, transitions)
        for point, row in points.items():
            if not point.startswith("cross:"):
                continue
            fields = point.split(":")
            if len(fields) != 7 or fields[3] != "clock":
                fail(f"{port}: unread point {point}")
            ccell, cload, load = fields[4], fields[5], fields[6]
            y = self.driver.slew(ccell, "rise", self.clock_cap(clock, side) + float(cload))
            model = interpolate2(ys, loads, values, y, float(load))
            flat = number(row[5], f"{port} cross")
            self.cross.append((f"{port} {edge} {side}", point, model, flat, SAFE[side] * (model - flat)))

    # -------------------------------------------------------------------------
    def ports(self):
        """Ports by name, each with its kind."""
        names = {}
        for (port, edge, side) in self.inputs:
            names[port] = "input"
        for (port, edge, side) in self.outputs:
            names[port] = "output"
        for clock in CLOCKS:
            names[clock] = "clock"
        for port in STATIC:
            names[port] = "static"
        return names

    def write(self, path, side, generator_note):
        library = f"{DESIGN}_{self.corner.lower()}" + ("" if side == "late" else "_early")
        voltage, temperature = CORNERS[self.corner]
        other = "-min with the early model beside it" if side == "late" else "-max with the late model beside it"
        out = []
        add = out.append
        add("/* Generated by flow/models.py from the flat timing that flow/models.tcl measured")
        add(f"   on the handed-over database at corner {self.corner}, mode func: the {side} model,")
        add(f"   read with read_liberty -{'max' if side == 'late' else 'min'} ({other}).")
        add(f"   Derates and on-chip variation are folded in; clock uncertainty is not. {generator_note} */")
        add(f"library ({library}) {{")
        add(f'  comment : "{DESIGN} {side} timing model at {self.corner}, func";')
        add("  delay_model : table_lookup;")
        add("  simulation : false;")
        add("  capacitive_load_unit (1,fF);")
        add("  leakage_power_unit : 1pW;")
        add('  current_unit : "1mA";')
        add('  pulling_resistance_unit : "1kohm";')
        add('  time_unit : "1ps";')
        add('  voltage_unit : "1v";')
        for name, value in (("input_threshold_pct_rise", 50), ("input_threshold_pct_fall", 50),
                            ("output_threshold_pct_rise", 50), ("output_threshold_pct_fall", 50),
                            ("slew_lower_threshold_pct_rise", 10), ("slew_lower_threshold_pct_fall", 10),
                            ("slew_upper_threshold_pct_rise", 90), ("slew_upper_threshold_pct_fall", 90)):
            add(f"  {name} : {value};")
        add("  slew_derate_from_library : 1.0;")
        add("  nom_process : 1.0;")
        add(f"  nom_temperature : {temperature};")
        add(f"  nom_voltage : {voltage};")
        add(f"  voltage_map (VDD, {voltage});")
        add("  voltage_map (VSS, 0);")
        axis = "5.000, 10.000, 20.000, 40.000, 80.000, 160.000, 320.000"
        for name, variables in (("pin_slew", ("constrained_pin_transition",)),
                                ("pin_slew_clock_slew", ("constrained_pin_transition", "related_pin_transition")),
                                ("clock_slew", ("input_net_transition",)),
                                ("clock_slew_pin_load", ("input_net_transition", "total_output_net_capacitance"))):
            add(f"  lu_table_template ({name}) {{")
            for number_, variable in enumerate(variables, 1):
                add(f"    variable_{number_} : {variable};")
            for number_, variable in enumerate(variables, 1):
                add(f'    index_{number_} ("{fmt(LOAD_POINTS) if variable.endswith("capacitance") else axis}");')
            add("  }")

        ports = self.ports()
        buses = collections.defaultdict(list)
        for name in ports:
            base, bit = bit_key(name)
            if bit is not None:
                buses[base].append(bit)
        for base, bits in sorted(buses.items()):
            if sorted(bits) != list(range(len(bits))):
                fail(f"bus {base} has bits {sorted(bits)}")
            add(f'  type ("{base}") {{')
            add("    base_type : array;")
            add("    data_type : bit;")
            add(f"    bit_width : {len(bits)};")
            add(f"    bit_from : {len(bits) - 1};")
            add("    bit_to : 0;")
            add("  }")

        add(f'  cell ("{DESIGN}") {{')
        add(f"    area : {self.area:.4f};")
        add("    is_macro_cell : true;")
        add("    dont_touch : true;")
        add("    dont_use : true;")
        add('    pg_pin ("VDD") {')
        add("      voltage_name : VDD;")
        add("      pg_type : primary_power;")
        add("    }")
        add('    pg_pin ("VSS") {')
        add("      voltage_name : VSS;")
        add("      pg_type : primary_ground;")
        add("    }")
        scalars = sorted(n for n in ports if bit_key(n)[1] is None)
        for name in scalars:
            self.write_pin(add, name, ports[name], side, "    ")
        for base, bits in sorted(buses.items()):
            direction = ports[f"{base}[0]"]
            add(f'    bus ("{base}") {{')
            add(f"      bus_type : {base};")
            add(f"      direction : {'output' if direction == 'output' else 'input'};")
            for bit in sorted(bits, reverse=True):
                self.write_pin(add, f"{base}[{bit}]", direction, side, "      ")
            add("    }")
        add("  }")
        add("}")
        with open(path, "w") as handle:
            handle.write("\n".join(out) + "\n")

    def write_table(self, add, pad, name, template, xs, ys, values):
        add(f"{pad}{name} ({template}) {{")
        add(f'{pad}  index_1 ("{fmt(xs)}");')
        if ys is None:
            add(f'{pad}  values ("{fmt(values)}");')
        else:
            add(f'{pad}  index_2 ("{fmt(ys)}");')
            rows = ", \\\n".join(f'{pad}    "{fmt(row)}"' for row in values)
            add(f"{pad}  values ( \\\n{rows});")
        add(f"{pad}}}")

    def write_pin(self, add, name, kind, side, pad):
        add(f'{pad}pin ("{name}") {{')
        if kind == "clock":
            add(f"{pad}  direction : input;")
            add(f"{pad}  clock : true;")
            add(f"{pad}  capacitance : {self.clock_cap(name, side):.4f};")
            add(f"{pad}  max_transition : {self.max_slew[(side, name)]:.1f};")
            for timing_type, which in (("min_clock_tree_path", "early"), ("max_clock_tree_path", "late")):
                add(f"{pad}  timing () {{")
                add(f"{pad}    timing_sense : positive_unate;")
                add(f"{pad}    timing_type : {timing_type};")
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    ys, values = self.clock_tables[(side, name, edge, which)]
                    self.write_table(add, pad + "    ", table, "clock_slew", ys, None, values)
                add(f"{pad}  }}")
        elif kind == "static":
            add(f"{pad}  direction : input;")
            # held constant in func; no arc
        elif kind == "input":
            add(f"{pad}  direction : input;")
            rise_cap = self.caps[(name, side, "rise")]
            fall_cap = self.caps[(name, side, "fall")]
            add(f"{pad}  capacitance : {max(rise_cap, fall_cap):.4f};")
            add(f"{pad}  rise_capacitance : {rise_cap:.4f};")
            add(f"{pad}  fall_capacitance : {fall_cap:.4f};")
            add(f"{pad}  max_transition : {self.max_slew[(side, name)]:.1f};")
            kinds = [k for k in ("setup", "hold", "recovery") if (side, name, "rise", k) in self.in_tables]
            if not kinds:
                fail(f"{name}: no requirement")
            for kind_of in kinds:
                rise = self.in_tables[(side, name, "rise", kind_of)]
                fall = self.in_tables.get((side, name, "fall", kind_of))
                if fall is None:
                    fail(f"{name}: no fall {kind_of}")
                if fall[3] != rise[3]:
                    fail(f"{name}: rise against {rise[3]}, fall against {fall[3]}")
                timing_type = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising"}[kind_of]
                add(f"{pad}  timing () {{")
                add(f'{pad}    related_pin : "{rise[3]}";')
                add(f"{pad}    timing_type : {timing_type};")
                for table, (xs, ys, values, clock) in (("rise_constraint", rise), ("fall_constraint", fall)):
                    template = "pin_slew" if ys is None else "pin_slew_clock_slew"
                    self.write_table(add, pad + "    ", table, template, xs, ys, values)
                add(f"{pad}  }}")
        else:
            add(f"{pad}  direction : output;")
            add(f"{pad}  max_capacitance : {MAX_CAPACITANCE:.2f};")
            rise = self.out_tables[(name, "rise", side)]
            fall = self.out_tables[(name, "fall", side)]
            if rise[3] != fall[3]:
                fail(f"{name}: rise from {rise[3]}, fall from {fall[3]}")
            add(f"{pad}  timing () {{")
            add(f'{pad}    related_pin : "{rise[3]}";')
            add(f"{pad}    timing_type : rising_edge;")
            for (ys, loads, values, clock, transitions), table, slew in ((rise, "cell_rise", "rise_transition"),
                                                                          (fall, "cell_fall", "fall_transition")):
                self.write_table(add, pad + "    ", table, "clock_slew_pin_load", ys, loads, values)
                self.write_table(add, pad + "    ", slew, "clock_slew_pin_load", ys, loads, [transitions for _ in ys])
            add(f"{pad}  }}")
        add(f"{pad}}}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("out_dir")
    parser.add_argument("--driver-lib", required=True, help="the kit's INVBUF Liberty of the corner")
    parser.add_argument("--summary")
    args = parser.parse_args()

    cells = sorted({cell for cell, _ in DRIVE_POINTS + CLOCK_POINTS} | {SDC_DRIVER})
    model = Model(read_table(args.table), args.corner, Driver(args.driver_lib, cells))
    name = args.corner.lower()
    note = "Tables over the pins' slews and the output load."
    late = f"{args.out_dir}/{DESIGN}_{name}.lib"
    early = f"{args.out_dir}/{DESIGN}_{name}_early.lib"
    model.write(late, "late", note)
    model.write(early, "early", note)

    moved = [s for s in model.summary if s[4]]
    worst_sdc = max(model.summary, key=lambda s: abs(s[3]))
    worst_move = max(moved, key=lambda s: max(abs(v) for v in s[4].values())) if moved else None
    worst_cross = min(model.cross, key=lambda c: c[4]) if model.cross else None
    lines = [
        f"# Generated by flow/models.py from {args.table}: table moves and the sum's error at {args.corner}, in ps.",
        f"axes {len(model.summary)}, moved {len(moved)}; largest move at the SDC's point "
        f"{worst_sdc[3]:+.3f} ({worst_sdc[0]})"
        + (f"; largest move anywhere {max(worst_move[4].values(), key=abs):+.3f} ({worst_move[0]})" if worst_move else ""),
        (f"table corners {len(model.cross)}: least safe model minus flat {worst_cross[4]:+.3f} "
         f"({worst_cross[0]}, {worst_cross[1]}; model {worst_cross[2]:.3f}, flat {worst_cross[3]:.3f})"
         if worst_cross else "table corners: none timed"),
        "# table corners, model minus flat on the safe side (negative is optimistic), least safe first:",
    ]
    for what, point, model_value, flat, margin in sorted(model.cross, key=lambda c: c[4])[:20]:
        lines.append(f"corner {what:44s} {point:60s} {margin:+.3f}")
    lines.append("# moves, largest first:")
    for what, x, y, sdc_move, moves in sorted(moved, key=lambda s: -max(abs(v) for v in s[4].values())):
        largest = max(moves.items(), key=lambda kv: abs(kv[1]))
        lines.append(f"move {what:60s} sdc point {x:8.3f}: {sdc_move:+.3f}; largest {largest[1]:+.3f} at {largest[0]:.3f}")
    text = "\n".join(lines) + "\n"
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    print("\n".join(lines[:3]))
    print(f"wrote {late} and {early}")


if __name__ == "__main__":
    main()
