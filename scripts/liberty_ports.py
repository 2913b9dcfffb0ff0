#!/usr/bin/env python3
import re
import sys

CONSTRAINT = re.compile(r'(?:rise|fall)_constraint\([^)]*\)\s*\{.*?values\((.*?)\);', re.S)
DELAY = re.compile(r'cell_(?:rise|fall)\([^)]*\)\s*\{.*?values\((.*?)\);', re.S)


def numbers(text):
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', text)]


def pin_bodies(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            depth += {'{': 1, '}': -1}.get(text[position], 0)
            position += 1
        yield match.group(1), text[match.end():position]


def arcs(body):
    for match in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\n', body, re.S):
        arc = match.group(1)
        kind = re.search(r'timing_type\s*:\s*(\w+)', arc)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        constraints = [value for table in CONSTRAINT.findall(arc) for value in numbers(table)]
        delays = [value for table in DELAY.findall(arc) for value in numbers(table)]
        yield kind.group(1) if kind else 'combinational', related.group(1) if related else '', constraints, delays


groups = {}
for name, body in pin_bodies(open(sys.argv[1]).read()):
    entry = groups.setdefault(re.sub(r'\[\d+\]$', '', name), {'clock': '', 'setup': [], 'hold': [], 'output': []})
    for kind, related, constraints, delays in arcs(body):
        entry['clock'] = related or entry['clock']
        if kind.startswith(('setup', 'recovery')):
            entry['setup'] += constraints
        elif kind.startswith(('hold', 'removal')):
            entry['hold'] += constraints
        elif kind == 'rising_edge':
            entry['output'] += delays

print(f"{'port':16} {'clock':9} {'setup':>7} {'hold':>7} {'clock-to-output':>16}")
for group, entry in sorted(groups.items()):
    figures = [f"{max(entry[key]):7.3f}" if entry[key] else ' ' * 7 for key in ('setup', 'hold')]
    output = f"{max(entry['output']):16.3f}" if entry['output'] else ''
    if entry['setup'] or entry['hold'] or entry['output']:
        print(f"{group:16} {entry['clock']:9} {figures[0]} {figures[1]} {output}")
