#!/usr/bin/env python3
"""Prints the insertion delay of each clock pin of a level's Liberty views.

For every file given (one corner each), every pin marked ``clock : true`` must
carry a min_clock_tree_path and a max_clock_tree_path arc. The figure is the
rising edge at the first point of the input-transition axis (0 ps in the
views that the flow writes). A clock pin without both arcs, or a file with no
clock pin, is an error: nothing is printed for it and the exit status is 1.

    scripts/clock_insertion.py build/handoff/oxlip_ime/oxlip_ime_{SS,TT,FF}.lib
"""
import re
import sys


def pins(text):
    """Yields (name, body) of each pin group, braces matched."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth = 1
        pos = match.end()
        while depth and pos < len(text):
            if text[pos] == '{':
                depth += 1
            elif text[pos] == '}':
                depth -= 1
            pos += 1
        yield match.group(1), text[match.end():pos]


def first_rise(body, kind):
    """The first cell_rise value of the arc of timing_type kind, or None."""
    for arc in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}', body, re.S):
        block = arc.group(1)
        if re.search(r'timing_type\s*:\s*%s\s*;' % kind, block):
            rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', block)
            if rise:
                return float(rise.group(1).split(',')[0])
    return None


def main(files):
    if not files:
        print('usage: clock_insertion.py LIBERTY...', file=sys.stderr)
        return 2
    status = 0
    print('%-22s %-10s %-10s %10s %10s' % ('library', 'pin', '', 'min (ps)', 'max (ps)'))
    for path in files:
        text = open(path).read()
        library = re.search(r'\blibrary\s*\(\s*"?([^")]+)"?\s*\)', text)
        name = library.group(1) if library else path
        clocks = 0
        for pin, body in pins(text):
            if not re.search(r'\bclock\s*:\s*true\s*;', body):
                continue
            clocks += 1
            low = first_rise(body, 'min_clock_tree_path')
            high = first_rise(body, 'max_clock_tree_path')
            if low is None or high is None:
                print('error: %s pin %s lacks a clock-tree arc' % (name, pin), file=sys.stderr)
                status = 1
                continue
            print('%-22s %-10s %-10s %10.1f %10.1f' % (name, pin, 'rise', low, high))
        if clocks == 0:
            print('error: %s has no clock pin' % name, file=sys.stderr)
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
