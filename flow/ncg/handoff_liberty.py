import pathlib
import re
import sys

USAGE = 'usage: handoff_liberty.py FOLDER LIBERTY...'
OPERATORS = {'not', 'and', 'or'}


def holds(condition, values):
    expression = condition.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')

    def value(match):
        name = match.group(1)
        if name in OPERATORS:
            return name
        if name not in values:
            raise ValueError(f'condition "{condition}" names {name}, which is no enable of the gate')
        return str(values[name])

    expression = re.sub(r'\b([A-Za-z_]\w*)\b', value, expression)
    if not re.fullmatch(r'[\s()01notandr]*', expression):
        raise ValueError(f'condition "{condition}" is not a plain product of sums')
    return bool(eval(expression))


def depth_change(line):
    return line.count('{') - line.count('}')


# a cell's lines, split into the pins' blocks by name
def pin_blocks(lines):
    blocks = {}
    depth = 0
    name = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
        if depth == 1 and match:
            name = match.group(1)
            blocks[name] = [index, index]
        depth += depth_change(line)
        if name is not None:
            blocks[name][1] = index
            if depth == 1:
                name = None
    return blocks


def flagged(lines, blocks, attribute):
    return [name for name, (first, last) in blocks.items()
            if any(re.match(rf'\s*{attribute}\s*:\s*true\s*;', line) for line in lines[first:last + 1])]


# The kit's integrated clock gates give their CLK to GCLK arc a 'when' condition that holds while the gate is
# open. The timer doesn't take that condition as true with the enable unknown, so in a mode that holds the test
# enable high it stops the clock at every gate and times nothing behind it. The copy drops exactly that
# condition and keeps the rest of the kit's file as it is. It is made again on every run, into a build folder.
def open_conditions(cell, lines):
    blocks = pin_blocks(lines)
    outputs = flagged(lines, blocks, 'clock_gate_out_pin')
    enables = flagged(lines, blocks, 'clock_gate_enable_pin')
    tests = flagged(lines, blocks, 'clock_gate_test_pin')
    if len(outputs) != 1 or len(enables) != 1 or len(tests) > 1:
        raise ValueError(f'{cell}: expected one gated output and one enable, found {outputs} and {enables}')
    open_gate = [{enables[0]: 1, **{test: level for test in tests}} for level in (0, 1)]

    dropped = []
    first, last = blocks[outputs[0]]
    depth = 0
    in_timing = False
    for index in range(first, last + 1):
        line = lines[index]
        if depth == 1 and re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
            in_timing = True
        match = re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line)
        if in_timing and depth == 2 and match and all(holds(match.group(1), values) for values in open_gate):
            dropped.append(index)
        depth += depth_change(line)
        if depth <= 1:
            in_timing = False
    if len(dropped) != 1:
        raise ValueError(f'{cell}: {len(dropped)} arcs of {outputs[0]} hold a condition of the open gate, expected one')
    return dropped


def convert(source):
    lines = source.read_text().split('\n')
    kept = []
    gates = 0
    index = 0
    while index < len(lines):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        end = index
        depth = depth_change(lines[index])
        while depth > 0:
            end += 1
            depth += depth_change(lines[end])
        cell = lines[index:end + 1]
        dropped = []
        if any(re.match(r'\s*clock_gating_integrated_cell\s*:', line) for line in cell):
            dropped = open_conditions(match.group(1), cell)
            gates += 1
        kept.extend(line for number, line in enumerate(cell) if number not in dropped)
        index = end + 1
    if not gates:
        raise ValueError(f'{source} has no integrated clock gate')
    return kept, gates


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        try:
            kept, gates = convert(source)
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f'handoff_liberty: {error}')
        target = folder / source.name
        note = f'/* made by flow/ncg/handoff_liberty.py from {source}: the clock gates pass the clock in every mode */'
        target.write_text(note + '\n' + '\n'.join(kept))
        print(f'{target}: {gates} clock gates, the open arc of each without its condition')


if __name__ == '__main__':
    main()
