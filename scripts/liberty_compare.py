#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py
# Timing model of one corner against the chip's own timing
# ============================================================================
#
# liberty_compare.py MODEL.lib MEASURED.txt LOAD_PF TOLERANCE_NS
#
# MEASURED.txt comes from flow/views.tcl (VIEW_STEP=measure), one line per
# item:
#   output PIN CLOCK rise|fall DELAY    delay from the clock's pin to PIN
#   insertion CLOCK min|max ARRIVAL     rising arrival at its register pins
# Each item is looked up in the model: an output on the arc from CLOCK
# (rising_edge, or falling_edge for a fall that follows the clock's fall),
# at LOAD_PF on the arc's load index; an insertion on the clock pin's
# positive-unate min_clock_tree_path or max_clock_tree_path. Every item must
# agree within TOLERANCE_NS. A missing file, an unread line, an item without
# an arc, or no item at all fails.

import re
import sys

# ----------------------------------------------------------------------------
# Liberty reader: groups, simple and complex attributes
# ----------------------------------------------------------------------------


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    toks = tokens(text)
    pos = 0

    def group():
        nonlocal pos
        items = []
        while pos < len(toks) and toks[pos] != '}':
            name = toks[pos]
            pos += 1
            if toks[pos] == ':':
                pos += 1
                value = []
                while toks[pos] != ';':
                    value.append(toks[pos].strip('"'))
                    pos += 1
                pos += 1
                items.append(('attr', name, ' '.join(value), None))
            elif toks[pos] == '(':
                pos += 1
                args = []
                while toks[pos] != ')':
                    if toks[pos] != ',':
                        args.append(toks[pos].strip('"'))
                    pos += 1
                pos += 1
                if pos < len(toks) and toks[pos] == '{':
                    pos += 1
                    items.append(('group', name, args, group()))
                    pos += 1
                else:
                    if pos < len(toks) and toks[pos] == ';':
                        pos += 1
                    items.append(('complex', name, args, None))
            else:
                raise ValueError('unexpected %r' % toks[pos])
        return items

    return group()


def groups(items, name):
    return [(args, sub) for kind, n, args, sub in items if kind == 'group' and n == name]


def attr(items, name):
    for kind, n, value, _ in items:
        if kind == 'attr' and n == name:
            return value
    return None


def numbers(items, name):
    for kind, n, args, _ in items:
        if kind == 'complex' and n == name:
            return [float(x) for arg in args for x in arg.split(',') if x.strip()]
    return None


# ----------------------------------------------------------------------------
# Model arcs
# ----------------------------------------------------------------------------


def table_value(table, load):
    values = numbers(table, 'values')
    index = numbers(table, 'index_1')
    if values is None:
        raise ValueError('table without values')
    if index is None:
        if len(values) != 1:
            raise ValueError('table without index')
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError('index and values differ in length')
    if not index[0] <= load <= index[-1]:
        raise ValueError('load %.3f pF outside the index %.3f to %.3f' % (load, index[0], index[-1]))
    for k in range(len(index) - 1):
        if index[k] <= load <= index[k + 1]:
            t = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + t * (values[k + 1] - values[k])
    raise ValueError('no index interval')


def pin_timings(cell, pin_name):
    for args, pin in groups(cell, 'pin'):
        if args == [pin_name]:
            return [sub for _, sub in groups(pin, 'timing')]
    return None


def model_value(cell, item, load):
    kind = item[0]
    if kind == 'output':
        _, pin, clock, transition = item
        timing_type = 'falling_edge' if transition == 'fall' and clock != 'core_clk' else 'rising_edge'
        table_name = 'cell_' + transition
        sense = None
    else:
        _, pin, bound = item
        timing_type = bound + '_clock_tree_path'
        table_name = 'cell_rise'
        clock = None
        sense = 'positive_unate'
    timings = pin_timings(cell, pin)
    if timings is None:
        raise ValueError('no pin %s in the model' % pin)
    found = []
    for timing in timings:
        if attr(timing, 'timing_type') != timing_type:
            continue
        if clock is not None and attr(timing, 'related_pin') != clock:
            continue
        if sense is not None and attr(timing, 'timing_sense') != sense:
            continue
        tables = groups(timing, table_name)
        if len(tables) != 1:
            raise ValueError('%s arc of %s has %d %s tables' % (timing_type, pin, len(tables), table_name))
        found.append(table_value(tables[0][1], load))
    if len(found) != 1:
        raise ValueError('%d %s arcs of %s%s' % (len(found), timing_type, pin,
                                                  ' from ' + clock if clock else ''))
    return found[0]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: liberty_compare.py MODEL.lib MEASURED.txt LOAD_PF TOLERANCE_NS')
    model_file, measured_file, load, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    library = parse(open(model_file).read())
    libraries = groups(library, 'library')
    if len(libraries) != 1:
        sys.exit('liberty compare: %s holds %d libraries' % (model_file, len(libraries)))
    cells = groups(libraries[0][1], 'cell')
    if len(cells) != 1:
        sys.exit('liberty compare: %s holds %d cells' % (model_file, len(cells)))
    cell = cells[0][1]

    rows = []
    failed = 0
    for number, line in enumerate(open(measured_file), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'output' and len(fields) == 5 and fields[3] in ('rise', 'fall'):
            item = ('output', fields[1], fields[2], fields[3])
        elif fields[0] == 'insertion' and len(fields) == 4 and fields[2] in ('min', 'max'):
            item = ('insertion', fields[1], fields[2])
        else:
            sys.exit('liberty compare: %s:%d: unread line %r' % (measured_file, number, line.strip()))
        chip = float(fields[-1])
        try:
            model = model_value(cell, item, load)
        except ValueError as error:
            rows.append((' '.join(item[:4]), None, chip, None, 'FAIL: %s' % error))
            failed += 1
            continue
        difference = model - chip
        verdict = 'ok' if abs(difference) <= tolerance else 'FAIL'
        failed += verdict != 'ok'
        rows.append((' '.join(item[1:]), model, chip, difference, verdict))

    if not rows:
        sys.exit('liberty compare: no item in %s' % measured_file)
    print('%-30s %10s %10s %10s' % ('item', 'model_ns', 'chip_ns', 'diff_ns'))
    for name, model, chip, difference, verdict in rows:
        if model is None:
            print('%-30s %10s %10.5f %10s %s' % (name, '-', chip, '-', verdict))
        else:
            print('%-30s %10.5f %10.5f %10.5f %s' % (name, model, chip, difference, verdict))
    print('%d items, %d beyond %.3f ns' % (len(rows), failed, tolerance))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
