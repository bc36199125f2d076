#!/usr/bin/env python3
"""Run the stricter antenna deck on a GDS and judge its report.

usage: antenna_run.py GDS TOPCELL OUTDIR THREADS [--kit-deck DECK] [--timeout SECONDS]

The deck is derived from the kit's antenna deck into OUTDIR (antenna_strict.drc) and run in batch mode, with
its report (antenna_strict.lyrdb), its log (antenna_strict.log) and the console (antenna_strict.out) beside it.
The run passes only when KLayout exits 0, the log gives the highest ratio, the report parses and names every
rule that the deck judges, and the report holds no item.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_strict import derive  # noqa: E402

KIT_DECK = 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc'
METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
RULES = (['Ant.a', 'Ant.c', 'Ant.g', 'Ant.h', 'Ant.i'] + [f'Ant.b_{name}' for name in METALS]
         + [f'Ant.d_{name}' for name in VIAS])
STEP = re.compile(r'highest ratio: (\S+) cumulative (\S+) limit (\S+) at (\S+) (\S+) um$')
OVERALL = re.compile(r'highest ratio overall: (\S+) cumulative (\S+) limit (\S+) at (\S+) (\S+) um$')


def fail(message):
    print(f'antenna: FAIL {message}')
    sys.exit(1)


def number(text):
    value = float(text)
    return f'{value:.1f}' if value < 1000 else f'{value:.0f}'


def highest_ratios(log):
    steps = {}
    overall = None
    for line in open(log, errors='replace'):
        line = line.rstrip()
        match = OVERALL.search(line)
        if match:
            overall = match.groups()
            continue
        match = STEP.search(line)
        if match:
            steps[match.group(1)] = match.groups()[1:]
    return steps, overall


def markers(report):
    root = ElementTree.parse(report).getroot()
    if root.tag != 'report-database':
        raise ValueError(f'root element is {root.tag}, not report-database')
    categories = {element.findtext('name') for element in root.iter('category') if element.find('name') is not None}
    items = root.find('items')
    if items is None:
        raise ValueError('no items element')
    counts = collections.Counter()
    for item in items.findall('item'):
        counts[(item.findtext('category') or '?').strip("'")] += 1
    return categories, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('topcell')
    parser.add_argument('outdir')
    parser.add_argument('threads', type=int)
    parser.add_argument('--kit-deck')
    parser.add_argument('--timeout', type=float, default=7200)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f'no GDS at {args.gds}')
    kit_deck = args.kit_deck
    if not kit_deck:
        if not os.environ.get('PDK_ROOT'):
            fail('PDK_ROOT is not set and no --kit-deck was given')
        kit_deck = os.path.join(os.environ['PDK_ROOT'], KIT_DECK)
    try:
        kit_text = open(kit_deck).read()
    except OSError as error:
        fail(f'cannot read the kit deck: {error}')
    try:
        deck_text = derive(kit_text, os.path.dirname(os.path.abspath(kit_deck)))
    except ValueError as error:
        fail(f'{kit_deck}: {error}')

    # klayout takes a relative report path from the layout's folder, and exits 0 when it cannot write there
    outdir = os.path.abspath(args.outdir)
    os.makedirs(outdir, exist_ok=True)
    deck = os.path.join(outdir, 'antenna_strict.drc')
    report = os.path.join(outdir, 'antenna_strict.lyrdb')
    log = os.path.join(outdir, 'antenna_strict.log')
    console = os.path.join(outdir, 'antenna_strict.out')

    # stale results must not be read as this run's
    for path in (report, log, console):
        if os.path.exists(path):
            os.remove(path)
    with open(deck, 'w') as handle:
        handle.write(deck_text)

    gds = os.path.abspath(args.gds)
    command = ['klayout', '-b', '-r', deck, '-rd', f'input={gds}', '-rd', f'topcell={args.topcell}',
               '-rd', f'report={report}', '-rd', f'log={log}', '-rd', f'threads={args.threads}']
    start = time.time()
    try:
        with open(console, 'w') as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f'KLayout did not finish within {args.timeout:.0f} s on {args.gds}')
    except OSError as error:
        fail(f'cannot start KLayout: {error}')
    seconds = time.time() - start
    if result.returncode != 0:
        lines = open(console, errors='replace').read().strip().splitlines() or ['no output']
        errors = [line for line in lines if line.startswith('ERROR')]
        fail(f'KLayout exited {result.returncode} on {args.gds} after {seconds:.0f} s: {(errors or lines)[-1]}')

    if not os.path.isfile(log):
        fail(f'no log at {log}')
    steps, overall = highest_ratios(log)
    missing = [name for name in METALS + VIAS if name not in steps]
    if overall is None or missing:
        fail(f'the log {log} gives no highest ratio' + (f' for {", ".join(missing)}' if missing else ''))
    for name in METALS + VIAS:
        value, limit, x, y = steps[name]
        print(f'antenna: {name} cumulative highest {number(value)} (limit {number(limit)}) at {x} {y} um')
    highest = (f'highest ratio {number(overall[1])} ({overall[0]} cumulative, limit {number(overall[2])}, '
               f'gate at {overall[3]} {overall[4]} um)')

    if not os.path.isfile(report):
        fail(f'no report at {report}')
    try:
        categories, counts = markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        fail(f'cannot read the report {report}: {error}')
    absent = [rule for rule in RULES if rule not in categories]
    if absent:
        fail(f'the report {report} has no category {", ".join(absent)}')
    total = sum(counts.values())
    if total:
        listed = ', '.join(f'{rule} {count}' for rule, count in sorted(counts.items()))
        fail(f'{total} markers ({listed}), {highest} in {args.gds}')

    print(f'antenna: 0 markers, {highest} in {args.gds} ({seconds:.0f} s, {args.threads} threads)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
