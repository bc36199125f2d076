#!/usr/bin/env python3
"""List the start cells that a functional ECO removed or moved, for the [frozen] table of its sign-off.

usage: eco_except.py START.def FINAL.def CONFIG.toml [--write]

The list stands in CONFIG.toml between the lines '# removed and moved cells, written by flow/lib/eco_except.py'
and '# end of the written list'. Without --write the list in the file is compared with the one the DEFs give,
and a difference fails.
"""

import re
import sys

BEGIN = '# removed and moved cells, written by flow/lib/eco_except.py'
END = '# end of the written list'


def components(path):
    text = open(path).read()
    section = text.split('\nCOMPONENTS', 1)[1].split('END COMPONENTS')[0]
    found = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        name, master = match.group(1).replace('\\', ''), match.group(2)
        if not master.startswith('sg13g2_fill'):
            found[name] = (master, match.group(3), match.group(4), match.group(5))
    return found


def pattern(name):
    # brackets would read as a set of characters, so each stands as one wild character
    return name.replace('[', '?').replace(']', '?')


def block(start, final):
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1:] != final[name][1:])
    lines = [BEGIN]
    lines.append(f'# {len(removed)} gates of the old cones of the changed registers, which drive nothing after the ECO')
    lines.append(f'# {len(moved)} cells that legalization moved after repair had sized them or a neighbour')
    lines.append('except = [')
    for name in removed + moved:
        lines.append(f'    "{pattern(name)}",')
    lines.append(']')
    lines.append(END)
    return '\n'.join(lines)


def main():
    arguments = sys.argv[1:]
    write = '--write' in arguments
    arguments = [a for a in arguments if a != '--write']
    start_def, final_def, config = arguments
    wanted = block(components(start_def), components(final_def))
    text = open(config).read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f'eco_except: {config} has no written list')
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    present = BEGIN + rest.split(END, 1)[0] + END
    if write:
        open(config, 'w').write(head + wanted + tail)
        print(f'eco_except: list written to {config}')
    elif present != wanted:
        raise SystemExit(f'eco_except: the list in {config} differs from the layout; run with --write and commit')
    else:
        print(f'eco_except: the list in {config} matches the layout')


if __name__ == '__main__':
    main()
