#!/usr/bin/env python3
"""Splice the changed nets of a metal-only ECO into the base's DEF, and check the result against the base.

usage: metal_eco_splice.py BASE.def ROUTED.def CHANGED_NETS.txt OUT.def

ROUTED.def is the scratch session's DEF, in which only the changed nets carry wires. The output is the base's
DEF with those nets' entries taken from it and its new nets added. Every other section and every other net
must come out byte for byte as in the base.
"""

import re
import sys

ENTRY = re.compile(r'^    - (\S+) .*?;\n', re.M | re.S)


def sections(text):
    """The DEF as (name, header line, body) parts, with text between them kept under name None."""
    parts = []
    position = 0
    for match in re.finditer(r'^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;\n',
                             text, re.M):
        name = match.group(1)
        end = text.index(f'\nEND {name}\n', match.end()) + 1
        parts.append((None, '', text[position:match.start()]))
        parts.append((name, match.group(0), text[match.end():end]))
        position = end
    parts.append((None, '', text[position:]))
    return parts


def entries(body):
    found = {}
    order = []
    for match in ENTRY.finditer(body):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if sum(len(text) for text in found.values()) != len(body):
        raise SystemExit('metal_eco_splice: a section holds text outside its entries')
    return order, found


def main():
    base_path, routed_path, changed_path, out_path = sys.argv[1:]
    base = sections(open(base_path).read())
    routed = dict((name, body) for name, _, body in sections(open(routed_path).read()) if name)
    changed = {line.strip() for line in open(changed_path) if line.strip()}

    # The scratch session placed no cell, so the cells, pins and supplies must read as in the base.
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NONDEFAULTRULES', 'BLOCKAGES'):
        base_body = next((body for part, _, body in base if part == name), None)
        if base_body is not None and routed.get(name) != base_body:
            raise SystemExit(f'metal_eco_splice: the routed DEF\'s {name} differ from the base\'s')

    routed_order, routed_nets = entries(routed['NETS'])
    missing = sorted(changed - set(routed_nets))
    if missing:
        raise SystemExit(f'metal_eco_splice: {len(missing)} changed nets are not in the routed DEF, such as {missing[0]}')

    out = []
    for name, header, body in base:
        if name == 'NETS':
            order, nets = entries(body)
            added = [net for net in routed_order if net not in nets]
            if set(added) - changed:
                raise SystemExit(f'metal_eco_splice: the routed DEF adds nets that were not changed: {sorted(set(added) - changed)[:3]}')
            merged = [routed_nets[net] if net in changed else nets[net] for net in order]
            merged += [routed_nets[net] for net in added]
            out.append(f'NETS {len(merged)} ;\n' + ''.join(merged))
        elif name == 'VIAS':
            order, vias = entries(body)
            routed_vias_order, routed_vias = entries(routed['VIAS'])
            for via in order:
                if routed_vias.get(via) != vias[via]:
                    raise SystemExit(f'metal_eco_splice: the via {via} differs in the routed DEF')
            merged = [vias[via] for via in order] + [routed_vias[via] for via in routed_vias_order if via not in vias]
            out.append(f'VIAS {len(merged)} ;\n' + ''.join(merged))
        else:
            out.append(header + body)
    text = ''.join(out)
    with open(out_path, 'w') as file:
        file.write(text)

    # the result against the base: exactly the changed nets differ
    _, base_nets = entries(next(body for part, _, body in base if part == 'NETS'))
    _, out_nets = entries(next(body for part, _, body in sections(text) if part == 'NETS'))
    differing = {net for net in out_nets if base_nets.get(net) != out_nets[net]}
    gone = set(base_nets) - set(out_nets)
    if gone or differing != changed:
        raise SystemExit(f'metal_eco_splice: nets differ from the base beyond the changed ones: '
                         f'{sorted((differing ^ changed) | gone)[:5]}')
    routed_count = sum(1 for net in changed if '+ ROUTED' in out_nets[net])
    print(f'metal_eco_splice: {len(changed)} nets changed ({len(changed - set(base_nets))} new, {routed_count} '
          f'with wires), {len(base_nets) - len(changed & set(base_nets))} nets as in the base')


if __name__ == '__main__':
    main()
