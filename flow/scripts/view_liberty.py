#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_liberty.py
# Sign-off Liberty view from the timing model and measurements
# ------------------------------------------------------------------

"""view_liberty.py MODEL.lib MEASURED.tsv OUT.lib

MODEL.lib is write_timing_model's Liberty and MEASURED.tsv the tables of
signoff_views.tcl, both from one session at one corner.
"""

import bisect
import csv
import os
import re
import sys
import textwrap
from collections import defaultdict

# A value that moves less than this over the clk transition keeps one axis
SENSITIVITY = 0.005

# The model's delay at its own pin load must equal the measured underated
# delay to this, or the model is not what the corrections assume
ANCHOR_TOLERANCE = 0.003


class ViewError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------

GROUP = re.compile(r'^([A-Za-z_]\w*)\s*\((.*)\)\s*\{$')
COMPLEX = re.compile(r'^([A-Za-z_]\w*)\s*\((.*)\)\s*;$')
SIMPLE = re.compile(r'^([A-Za-z_]\w*)\s*:\s*(\S.*?)\s*;?$')


class Group:
    def __init__(self, kind, args, text, line):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.text = text
        self.line = line
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None


class Attribute:
    def __init__(self, name, value, text):
        self.name = name
        self.value = value
        self.text = text


def read_liberty(path):
    root = Group('file', '', '', 0)
    stack = [root]
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            text = raw.strip()
            if not text:
                continue
            match = GROUP.match(text)
            if match:
                group = Group(match.group(1), match.group(2), text, number)
                stack[-1].items.append(group)
                stack.append(group)
                continue
            if text == '}':
                if len(stack) == 1:
                    raise ViewError(f'{path}:{number}: unmatched closing brace')
                stack.pop()
                continue
            match = COMPLEX.match(text)
            if match:
                stack[-1].items.append(Attribute(match.group(1), match.group(2), text))
                continue
            match = SIMPLE.match(text)
            if match:
                stack[-1].items.append(Attribute(match.group(1), match.group(2).strip('"'), text))
                continue
            raise ViewError(f'{path}:{number}: cannot parse: {text}')
    if len(stack) != 1:
        raise ViewError(f'{path}: group at line {stack[-1].line} is not closed')
    libraries = root.groups('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: expected one library group, found {len(libraries)}')
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.strip().strip('"').split(',')]
    except ValueError:
        raise ViewError(f'{where}: not a list of numbers: {text}')


def table_1d(group, where):
    """Load index and values of a one-axis table of the model."""
    index = group.attribute('index_1')
    values = group.attribute('values')
    if index is None or values is None or group.attribute('index_2') is not None:
        raise ViewError(f'{where}: expected a table over the output load only')
    index = numbers(index, where)
    values = numbers(values, where)
    if len(index) != len(values):
        raise ViewError(f'{where}: {len(index)} index points against {len(values)} values')
    return index, values


def interpolate(index, values, point):
    position = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (point - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


# ------------------------------------------------------------------
# Measured tables
# ------------------------------------------------------------------

class Measurement:
    def __init__(self, path):
        self.data_slews = None
        self.clock_slews = None
        self.checks = defaultdict(dict)
        self.clocked = defaultdict(dict)
        self.combinational = defaultdict(dict)
        columns = ['kind', 'pin', 'related', 'analysis', 'edge', 'data_slew',
                   'clock_slew', 'derate', 'value', 'detail']
        with open(path, newline='') as source:
            reader = csv.reader(source, delimiter='\t')
            header = next(reader, None)
            if header != columns:
                raise ViewError(f'{path}: unexpected header {header}')
            for number, row in enumerate(reader, 2):
                if len(row) != len(columns):
                    raise ViewError(f'{path}:{number}: {len(row)} fields')
                self.add(dict(zip(columns, row)), f'{path}:{number}')
        if self.data_slews is None or self.clock_slews is None:
            raise ViewError(f'{path}: the measurement grid is missing')
        if not self.checks or not self.clocked:
            raise ViewError(f'{path}: no setup, hold or clock-to-output rows')
        self.complete(path)

    def add(self, row, where):
        kind = row['kind']
        try:
            if kind == 'grid':
                if row['pin'] == 'data_slew':
                    self.data_slews = numbers(row['data_slew'], where)
                elif row['pin'] == 'clock_slew':
                    self.clock_slews = numbers(row['clock_slew'], where)
                else:
                    raise ViewError(f'{where}: unknown grid {row["pin"]}')
                return
            value = float(row['value'])
            if kind == 'check':
                key = (row['pin'], row['analysis'], row['edge'])
                point = (float(row['data_slew']), float(row['clock_slew']))
                self.checks[key][point] = value
            elif kind == 'clocked':
                key = (row['pin'], row['analysis'], row['edge'], row['derate'])
                self.clocked[key][float(row['clock_slew'])] = value
            elif kind == 'combinational':
                # The worst over both input edges for each output edge
                key = (row['pin'], row['related'], row['analysis'], row['edge'], row['derate'])
                slew = float(row['data_slew'])
                pick = max if row['analysis'] == 'max' else min
                earlier = self.combinational[key].get(slew)
                self.combinational[key][slew] = value if earlier is None else pick(earlier, value)
            else:
                raise ViewError(f'{where}: unknown kind {kind}')
        except ValueError:
            raise ViewError(f'{where}: unparsed number in {row}')

    def complete(self, path):
        grid = {(data, clock) for data in self.data_slews for clock in self.clock_slews}
        for key, points in self.checks.items():
            if set(points) != grid:
                raise ViewError(f'{path}: {key} lacks {len(grid - set(points))} grid points')
        for key, points in self.clocked.items():
            if set(points) != {0.0, *self.clock_slews}:
                raise ViewError(f'{path}: clock-to-output {key} lacks grid points')
        for key, points in self.combinational.items():
            if set(points) != {0.0, *self.data_slews}:
                raise ViewError(f'{path}: input-to-output {key} lacks grid points')


# ------------------------------------------------------------------
# Liberty writer
# ------------------------------------------------------------------

def fmt(values):
    return ','.join(f'{value:.5f}' for value in values)


def index_line(number, values):
    return f'index_{number}("{fmt(values)}");'


def values_lines(rows):
    quoted = [f'"{fmt(row)}"' for row in rows]
    if len(quoted) == 1:
        return [f'values({quoted[0]});']
    lines = [f'values({quoted[0]}, \\']
    lines += [f'       {row}, \\' for row in quoted[1:-1]]
    lines.append(f'       {quoted[-1]});')
    return lines


def table_group(kind, template, axes, rows):
    lines = [f'{kind}({template}) {{']
    for number, axis in enumerate(axes, 1):
        lines.append('  ' + index_line(number, axis))
    lines += ['  ' + line for line in values_lines(rows)]
    lines.append('}')
    return lines


def emit(item, depth, out):
    pad = '  ' * depth
    if isinstance(item, Attribute):
        out.append(pad + item.text)
    elif isinstance(item, Group):
        out.append(pad + item.text)
        for child in item.items:
            emit(child, depth + 1, out)
        out.append(pad + '}')
    else:
        for line in item:
            out.append(pad + line)


# ------------------------------------------------------------------
# View
# ------------------------------------------------------------------

class View:
    def __init__(self, library, measured):
        self.library = library
        self.measured = measured
        self.changed_checks = 0
        self.added_checks = []
        self.seen_checks = set()
        self.anchor_error = 0.0

        cells = library.groups('cell')
        if len(cells) != 1:
            raise ViewError(f'expected one cell in the model, found {len(cells)}')
        self.cell = cells[0]

        # Clock sensitivity decides the axes
        by_data = defaultdict(dict)
        for key, points in measured.checks.items():
            for (data, clock), value in points.items():
                by_data[key + (data,)][clock] = value
        self.check_spread = self.spread(by_data)
        delays = {key[:3]: {slew: value for slew, value in points.items() if slew >= 0.05}
                  for key, points in measured.clocked.items() if key[3] == 'nominal'}
        self.delay_spread = self.spread(delays)
        self.check_2d = self.check_spread > SENSITIVITY
        self.delay_2d = self.delay_spread > SENSITIVITY

    @staticmethod
    def spread(tables):
        worst = 0.0
        for points in tables.values():
            worst = max(worst, max(points.values()) - min(points.values()))
        return worst

    # Templates

    def templates(self):
        data = self.measured.data_slews
        clock = self.measured.clock_slews
        loads = None
        for template in self.library.groups('lu_table_template'):
            if template.attribute('variable_1') == 'total_output_net_capacitance':
                loads = numbers(template.attribute('index_1'), f'template {template.args}')
                break
        if loads is None:
            raise ViewError('the model has no template over the output load')
        groups = []
        check = ['variable_1 : constrained_pin_transition;']
        if self.check_2d:
            check += ['variable_2 : related_pin_transition;', index_line(1, data), index_line(2, clock)]
        else:
            check += [index_line(1, data)]
        groups.append(['lu_table_template(constraint_template) {'] + ['  ' + line for line in check] + ['}'])
        for name, axis in (('clock_delay_template', clock), ('data_delay_template', data)):
            lines = ['variable_1 : input_net_transition;', 'variable_2 : total_output_net_capacitance;',
                     index_line(1, axis), index_line(2, loads)]
            groups.append([f'lu_table_template({name}) {{'] + ['  ' + line for line in lines] + ['}'])
        return groups

    # Setup and hold

    def check_timing(self, pin, analysis):
        data = self.measured.data_slews
        clock = self.measured.clock_slews
        kind = 'setup_rising' if analysis == 'setup' else 'hold_rising'
        lines = ['timing() {', '  related_pin : "clk";', f'  timing_type : {kind};']
        found = False
        for edge in ('rise', 'fall'):
            points = self.measured.checks.get((pin, analysis, edge))
            if points is None:
                continue
            found = True
            self.seen_checks.add((pin, analysis, edge))
            if self.check_2d:
                rows = [[points[(slew, related)] for related in clock] for slew in data]
                axes = [data, clock]
            else:
                # One clk transition: the largest requirement over all of them
                rows = [[max(points[(slew, related)] for related in clock) for slew in data]]
                axes = [data]
            lines += ['  ' + line for line in table_group(f'{edge}_constraint', 'constraint_template', axes, rows)]
        lines.append('}')
        return lines if found else None

    # Delays

    def delay_timing(self, pin, timing, related, side):
        """The model's delay arc with its delay moved by the measured shift
        along the clk or input transition; the shortest paths for side min."""
        where = f'pin {pin} arc from {related}'
        clocked = related == 'clk'
        axis = self.measured.clock_slews if clocked else self.measured.data_slews
        lines = ['timing() {']
        for item in timing.items:
            if isinstance(item, Attribute):
                lines.append('  ' + item.text)
        if side == 'min':
            # OpenSTA merges timing groups that agree in pins, type and
            # condition, so the shortest-path arc gets an SDF condition of its own
            lines += ['  min_delay_flag : true;', '  sdf_cond : "shortest_path";']
        for item in timing.items:
            if not isinstance(item, Group):
                continue
            if item.kind not in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
                raise ViewError(f'{where}: unexpected table {item.kind}')
            loads, values = table_1d(item, f'{where} {item.kind}')
            edge = 'rise' if item.kind.endswith('rise') else 'fall'
            template = 'clock_delay_template' if clocked else 'data_delay_template'
            if item.kind.startswith('cell'):
                shifts = self.shifts(pin, related, side, edge, values, loads, where)
                if clocked and not self.delay_2d:
                    rows = [[value + max(shifts) for value in values]]
                else:
                    rows = [[value + shift for value in values] for shift in shifts]
            else:
                rows = [values] * (len(axis) if (self.delay_2d or not clocked) else 1)
            if clocked and not self.delay_2d:
                table = [f'{item.kind}({item.args}) {{', '  ' + index_line(1, loads)]
                table += ['  ' + line for line in values_lines(rows)] + ['}']
            else:
                table = table_group(item.kind, template, [axis, loads], rows)
            lines += ['  ' + line for line in table]
        lines.append('}')
        return lines

    def shifts(self, pin, related, side, edge, model_values, loads, where):
        if related == 'clk':
            nominal = self.measured.clocked.get((pin, side, edge, 'nominal'))
            anchor = self.measured.clocked.get((pin, 'max', edge, 'nominal'))
            axis = self.measured.clock_slews
        else:
            nominal = self.measured.combinational.get((pin, related, side, edge, 'nominal'))
            anchor = self.measured.combinational.get((pin, related, 'max', edge, 'nominal'))
            axis = self.measured.data_slews
        if nominal is None or anchor is None:
            raise ViewError(f'{where}: no measured {side} {edge} delay')

        # The model states the latest underated path at an ideal edge
        own_load = self.pin_load(pin)
        error = interpolate(loads, model_values, own_load) - anchor[0.0]
        self.anchor_error = max(self.anchor_error, abs(error))
        if abs(error) > ANCHOR_TOLERANCE:
            raise ViewError(f'{where}: the model gives {edge} {error:+.4f} ns against the measured '
                            f'underated delay; it is not the model that the corrections assume')
        return [nominal[slew] - anchor[0.0] for slew in axis]

    def pin_load(self, pin):
        group = self.pins[pin]
        value = group.attribute('capacitance')
        if value is None:
            raise ViewError(f'pin {pin} has no capacitance')
        return float(value)

    # Cell

    def build(self):
        self.pins = {}
        for group in self.walk(self.cell):
            if group.kind == 'pin':
                self.pins[group.args] = group
        for name, group in self.pins.items():
            direction = group.attribute('direction')
            if direction == 'input' and name != 'clk':
                self.rebuild_input(name, group)
            elif direction == 'output':
                self.rebuild_output(name, group)
            elif direction != 'input':
                raise ViewError(f'pin {name}: direction {direction} is not handled')

        measured_pins = {key[0] for key in self.measured.checks}
        missing = measured_pins - set(self.pins)
        if missing:
            raise ViewError(f'measured pins absent from the model: {sorted(missing)[:5]}')
        unused = set(self.measured.checks) - self.seen_checks
        if unused:
            raise ViewError(f'measured checks not written: {sorted(unused)[:5]}')

        # Templates go after the model's own
        last = max(i for i, item in enumerate(self.library.items)
                   if isinstance(item, Group) and item.kind == 'lu_table_template')
        self.library.items[last + 1:last + 1] = self.templates()

    def walk(self, group):
        for item in group.items:
            if isinstance(item, Group):
                yield item
                yield from self.walk(item)

    def rebuild_input(self, name, group):
        kept = []
        model_checks = set()
        for item in group.items:
            if isinstance(item, Group) and item.kind == 'timing':
                kind = item.attribute('timing_type')
                if kind in ('setup_rising', 'hold_rising') and item.attribute('related_pin') == 'clk':
                    model_checks.add(kind)
                    continue
                raise ViewError(f'pin {name}: unexpected arc {kind} from {item.attribute("related_pin")}')
            kept.append(item)
        for analysis, kind in (('hold', 'hold_rising'), ('setup', 'setup_rising')):
            lines = self.check_timing(name, analysis)
            if lines is None:
                if kind in model_checks:
                    raise ViewError(f'pin {name}: the model has {kind} but nothing was measured')
                continue
            if kind in model_checks:
                self.changed_checks += 1
            else:
                self.added_checks.append(f'{name} {analysis}')
            kept.append(lines)
        group.items = kept

    def rebuild_output(self, name, group):
        kept = []
        for item in group.items:
            if isinstance(item, Group) and item.kind == 'timing':
                kind = item.attribute('timing_type')
                related = item.attribute('related_pin')
                if kind == 'rising_edge' and related == 'clk' or kind == 'combinational':
                    kept.append(self.delay_timing(name, item, related, 'max'))
                    kept.append(self.delay_timing(name, item, related, 'min'))
                    continue
                raise ViewError(f'pin {name}: unexpected arc {kind} from {related}')
            kept.append(item)
        group.items = kept

    def header(self):
        library = self.library
        corner = f'{library.attribute("nom_temperature")} C and {library.attribute("nom_voltage")} V'
        check_axes = ('the data pin and clk transitions' if self.check_2d
                      else 'the data pin transition, at the worst clk transition')
        delay_axis = 'the clk or input transition' if self.delay_2d else 'the input transition'
        added = ', '.join(self.added_checks) if self.added_checks else 'none'
        paragraphs = [
            f'Sign-off timing view of {self.cell.args} at {corner}, generated by '
            'flow/scripts/view_liberty.py from the write_timing_model Liberty and the '
            'measurements of flow/scripts/signoff_views.tcl on the routed netlist and '
            'its extracted parasitics. Do not edit.',
            'Setup and hold of every input are tables over '
            f'{check_axes}, measured with the constraints\' early and late derates and no '
            'clock uncertainty, because a top level neither derates check arcs nor drives '
            'ideal edges. They cover every endpoint inside, including the clock gate '
            'enables that write_timing_model leaves out. '
            f'Checks added where write_timing_model has none: {added}.',
            'Clock-to-output and input-to-output delays stay underated, because the top '
            f'derates them, and are indexed by {delay_axis} as well. Each has a second arc '
            'for the shortest path (min_delay_flag), so that hold at the top sees it. '
            'The constraints\' output load is left out of every delay.',
        ]
        lines = ['/*']
        for number, paragraph in enumerate(paragraphs):
            if number:
                lines.append(' *')
            lines += [' * ' + line for line in textwrap.wrap(paragraph, 72)]
        return lines + [' */']

    def write(self, path):
        out = self.header()
        emit(self.library, 0, out)
        with open(path + '.part', 'w') as sink:
            sink.write('\n'.join(out) + '\n')


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    model, table, target = sys.argv[1:]
    try:
        library = read_liberty(model)
        view = View(library, Measurement(table))
        view.build()
        view.write(target)
    except (ViewError, OSError) as error:
        sys.exit(f'view_liberty: {error}')
    os.replace(target + '.part', target)
    print(f'view_liberty: {target}: {view.changed_checks} checks replaced, '
          f'{len(view.added_checks)} added, clk moves checks by up to {view.check_spread * 1000:.0f} ps '
          f'and delays by up to {view.delay_spread * 1000:.0f} ps, '
          f'model against measured underated delay within {view.anchor_error * 1000:.1f} ps')


if __name__ == '__main__':
    main()
