#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, written from the functions in a Liberty file.

usage: cell_models.py LIBERTY OUTPUT NETLIST...

Only the cells that the netlists instantiate are written. The kit's own Verilog models drive their flip-flops
through timing-check delayed nets and UDP tables, which Verilator does not simulate, so the power runs use these.
"""

import re
import sys

TOKEN = re.compile(r'\s*(?:(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit("cell models: cannot read Liberty near %r" % text[position:position + 40])
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ('string', match.group(2)[1:-1])
        elif match.group(3):
            yield (match.group(3), match.group(3))
        elif match.group(4):
            yield ('word', match.group(4))


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while True:
            kind, value = stream[index]
            if kind == '}':
                index += 1
                return group
            if kind != 'word':
                raise SystemExit("cell models: unexpected %r in group %s" % (value, group.kind))
            name = value
            index += 1
            kind, value = stream[index]
            if kind == ':':
                index += 1
                parts = []
                while stream[index][0] != ';' and stream[index][0] != '}':
                    parts.append(stream[index][1])
                    index += 1
                if stream[index][0] == ';':
                    index += 1
                group.attributes[name] = ' '.join(parts)
            elif kind == '(':
                index += 1
                arguments = []
                while stream[index][0] != ')':
                    if stream[index][0] != ',':
                        arguments.append(stream[index][1])
                    index += 1
                index += 1
                if index < len(stream) and stream[index][0] == '{':
                    index += 1
                    group.groups.append(group_body(Group(name, arguments)))
                else:
                    if index < len(stream) and stream[index][0] == ';':
                        index += 1
                    group.attributes[name] = arguments
            else:
                raise SystemExit("cell models: unexpected %r after %s" % (value, name))

    if stream[0][1] != 'library':
        raise SystemExit("cell models: not a Liberty library")
    index = 2
    while stream[index][0] != '{':
        index += 1
    index += 1
    return group_body(Group('library', []))


# Pad ring cells without logic: corners, fillers and bond pads
PHYSICAL = r'bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+'


# Liberty expressions
# Precedence from high to low: ! and postfix ', then ^, then AND (*, & or a space), then OR (+ or |).
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def expression(text, rename):
    items = []
    position = 0
    while position < len(text.strip()) and text[position:].strip():
        match = EXPRESSION.match(text, position)
        if not match:
            raise SystemExit("cell models: cannot read expression %r" % text)
        items.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def primary():
        nonlocal index
        item = peek()
        if item == '!':
            index += 1
            value = '(~%s)' % primary()
        elif item == '(':
            index += 1
            value = disjunction()
            if peek() != ')':
                raise SystemExit("cell models: unbalanced expression %r" % text)
            index += 1
        elif item in ('0', '1'):
            index += 1
            value = "1'b" + item
        elif item is not None and re.match(r'[A-Za-z_]', item):
            index += 1
            value = rename.get(item, item)
        else:
            raise SystemExit("cell models: unexpected %r in %r" % (item, text))
        while peek() == "'":
            index += 1
            value = '(~%s)' % value
        return value

    def exclusive():
        nonlocal index
        value = primary()
        while peek() == '^':
            index += 1
            value = '(%s ^ %s)' % (value, primary())
        return value

    def conjunction():
        nonlocal index
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                index += 1
            value = '(%s & %s)' % (value, exclusive())
        return value

    def disjunction():
        nonlocal index
        value = conjunction()
        while peek() in ('+', '|'):
            index += 1
            value = '(%s | %s)' % (value, conjunction())
        return value

    result = disjunction()
    if index != len(items):
        raise SystemExit("cell models: trailing items in %r" % text)
    return result


def storage(group, rename, lines):
    state, inverse = group.names
    clear = group.attributes.get('clear')
    preset = group.attributes.get('preset')
    lines.append('  reg %s;' % state)
    lines.append('  wire %s;' % inverse)
    conditions = []
    if clear:
        lines.append('  wire %s_clear = %s;' % (state, expression(clear, rename)))
        conditions.append(('%s_clear' % state, "1'b0"))
    if preset:
        lines.append('  wire %s_preset = %s;' % (state, expression(preset, rename)))
        conditions.append(('%s_preset' % state, "1'b1"))
    both = {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'b0"}
    if clear and preset:
        first = both.get(group.attributes.get('clear_preset_var1', 'L'), "1'b0") or "1'b0"
        second = both.get(group.attributes.get('clear_preset_var2', 'H'), "1'b1") or "1'b1"
        conditions.insert(0, ('%s_clear & %s_preset' % (state, state), first))
        lines.append('  assign %s = (%s_clear & %s_preset) ? %s : ~%s;' % (inverse, state, state, second, state))
    else:
        lines.append('  assign %s = ~%s;' % (inverse, state))

    if group.kind == 'ff':
        clock = expression(group.attributes['clocked_on'], rename)
        lines.append('  wire %s_clock = %s;' % (state, clock))
        events = ['posedge %s_clock' % state] + ['posedge %s_%s' % (state, kind)
                                                for kind in ('clear', 'preset') if group.attributes.get(kind)]
        lines.append('  always @(%s) begin' % ' or '.join(events))
        keyword = 'if'
        for condition, value in conditions:
            lines.append('    %s (%s) %s <= %s;' % (keyword, condition, state, value))
            keyword = 'else if'
        target = expression(group.attributes['next_state'], rename)
        lines.append('    %s%s <= %s;' % ('else ' if conditions else '', state, target))
        lines.append('  end')
    else:
        enable = expression(group.attributes['enable'], rename)
        data = expression(group.attributes['data_in'], rename)
        lines.append('  always_latch begin')
        keyword = 'if'
        for condition, value in conditions:
            lines.append('    %s (%s) %s = %s;' % (keyword, condition, state, value))
            keyword = 'else if'
        lines.append('    %s (%s) %s = %s;' % (keyword, enable, state, data))
        lines.append('  end')


def model(cell):
    pins = [pin for pin in cell.find('pin') if pin.attributes.get('direction') != 'internal']
    names = [pin.names[0] for pin in pins]
    lines = ['module %s (%s);' % (cell.names[0], ', '.join(names))]
    rename = {}
    for pin in pins:
        direction = pin.attributes.get('direction', '')
        if direction not in ('input', 'output', 'inout'):
            raise SystemExit("cell models: %s pin %s has direction %r" % (cell.names[0], pin.names[0], direction))
        lines.append('  %s %s;' % (direction, pin.names[0]))

    for group in cell.find('ff') + cell.find('latch'):
        storage(group, rename, lines)

    # Integrated clock gate: a latch open while the clock is low, on the enable pins
    gating = cell.attributes.get('clock_gating_integrated_cell')
    if gating:
        if not gating.startswith('latch_posedge'):
            raise SystemExit("cell models: %s has unsupported clock gating %s" % (cell.names[0], gating))
        table = cell.find('statetable')
        node = table[0].names[1] if table else 'int_GATE'
        clock = [pin.names[0] for pin in pins if pin.attributes.get('clock_gate_clock_pin') == 'true']
        enables = [pin.names[0] for pin in pins if pin.attributes.get('clock_gate_enable_pin') == 'true'
                   or pin.attributes.get('clock_gate_test_pin') == 'true']
        if len(clock) != 1 or not enables:
            raise SystemExit("cell models: %s has no clock or enable pin marked" % cell.names[0])
        # +power_gates_open holds every gate open, which gives the bad activity that the check must refuse
        lines.append('  reg %s;' % node)
        lines.append('  bit held_open;')
        lines.append('  initial held_open = $test$plusargs("power_gates_open");')
        lines.append('  always_latch begin')
        lines.append('    if (!%s) %s = %s | held_open;' % (clock[0], node, ' | '.join(enables)))
        lines.append('  end')
    elif cell.find('statetable'):
        raise SystemExit("cell models: %s has a state table that is not a clock gate" % cell.names[0])

    for pin in pins:
        function = pin.attributes.get('function') or pin.attributes.get('state_function')
        if pin.attributes.get('direction') == 'input' or not function:
            continue
        value = expression(function, rename)
        tristate = pin.attributes.get('three_state')
        if tristate:
            value = "(%s) ? 1'bz : %s" % (expression(tristate, rename), value)
        lines.append('  assign %s = %s;' % (pin.names[0], value))
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    library = parse(open(sys.argv[1]).read())
    cells = {cell.names[0]: cell for cell in library.find('cell')}
    used = set()
    physical = {}
    defined = set()
    for netlist in sys.argv[3:]:
        text = open(netlist).read()
        used |= set(re.findall(r'^\s*([A-Za-z_]\w*)\s+[^\s;]+\s*\(', text, re.M))
        defined |= set(re.findall(r'^module\s+(\w+)', text, re.M))
        for name, connections in re.findall(r'^\s*(%s)\s+[^\s;]+\s*\(([^;]*)\);' % PHYSICAL, text, re.M):
            physical[name] = sorted(set(re.findall(r'\.(\w+)\s*\(', connections)))

    # Pads have the bench's own models and SRAMs the kit's
    used = {name for name in used - defined - {'module'}
            if not name.startswith('sg13g2_IOPad') and not name.startswith('RM_IHPSG13_')}
    missing = sorted(used - set(cells) - set(physical))
    if missing:
        raise SystemExit("cell models: no Liberty cell for %s" % ', '.join(missing))
    with open(sys.argv[2], 'w') as output:
        output.write('// Generated by tests/power/cell_models.py from %s\n' % sys.argv[1].split('/')[-1])
        for name in sorted(used - set(physical)):
            output.write(model(cells[name]) + '\n\n')
        for name, pins in sorted(physical.items()):
            output.write('module %s (%s);\n' % (name, ', '.join(pins)))
            for pin in pins:
                output.write('  input %s;\n' % pin)
            output.write('endmodule\n\n')
    print("cell models: %d logic cells, %d pad ring cells" % (len(used - set(physical)), len(physical)))


if __name__ == '__main__':
    main()
