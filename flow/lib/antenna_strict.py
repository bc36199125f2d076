#!/usr/bin/env python3
"""Derive a stricter antenna deck from the kit's KLayout antenna deck.

usage: antenna_strict.py KIT_DECK OUT_DECK

The kit's deck gives a gate net the with-diode limits when it reaches any source or drain diffusion in the
finished stack. The derived deck counts a layer's area against the gate only while the net has no diffusion
at that layer's own connectivity, and judges every net by the no-diode limits (Ant.b, Ant.d). Its log gains
one line per cumulative step with the highest ratio found and the step's limit, and one line for the highest
ratio overall against its limit.
"""

import os
import sys

RATIO_OLD = """\
    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"
"""

RATIO_NEW = """\
    { 'd' => diode, var => eval(layer.to_s) },
    "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
"""

DIODE_OLD = """\
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")
"""

DIODE_NEW = """\
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', 0)")
"""

SCRIPT_DIR_OLD = """\
  script_dir = File.expand_path(File.dirname(__FILE__))
"""

FORGET_OLD = """\
ar_all_layers.forget
"""

# the values are read before the ratio layer is dropped, so that every cumulative sum is on it
HIGHEST = """\
highest = {}
ar_all_layers.data.each do |polygon|
  polygon.properties.each do |key, value|
    next unless value.is_a?(Numeric)
    name = key.to_s
    highest[name] = [value.to_f, polygon.bbox.center] if !highest[name] || value.to_f > highest[name][0]
  end
end
worst = nil
[[steps, :met_name, ant_b_ratio], [via_steps, :via_name, ant_d_ratio]].each do |table, key, limit|
  table.each do |step|
    next unless highest[step[:ratio]]
    value, center = highest[step[:ratio]]
    line = format('%s cumulative %.4f limit %.4f at %.3f %.3f um', step[key], value, limit, center.x * dbu, center.y * dbu)
    logger.info("highest ratio: #{line}")
    worst = [value / limit, line] if !worst || value / limit > worst[0]
  end
end
logger.info(worst ? "highest ratio overall: #{worst[1]}" : 'highest ratio overall: none, the ratio layer holds no gate')
"""


def ruby_string(text):
    return "'" + text.replace('\\', '\\\\').replace("'", "\\'") + "'"


def derive(kit_text, kit_folder):
    edits = [
        ('script folder', SCRIPT_DIR_OLD, f'  script_dir = {ruby_string(kit_folder)}\n'),
        ('per-layer ratio', RATIO_OLD, RATIO_NEW),
        ('diode flag', DIODE_OLD, DIODE_NEW),
        ('highest ratio', FORGET_OLD, HIGHEST + FORGET_OLD),
    ]
    text = kit_text
    for name, old, new in edits:
        count = text.count(old)
        if count != 1:
            raise ValueError(f'the {name} edit matches {count} times in the kit deck, not once')
        text = text.replace(old, new)
    if text == kit_text:
        raise ValueError('the derived deck equals the kit deck')
    return text


def main():
    if len(sys.argv) != 3:
        print('usage: antenna_strict.py KIT_DECK OUT_DECK', file=sys.stderr)
        return 2
    kit_deck, out_deck = sys.argv[1], sys.argv[2]
    try:
        kit_text = open(kit_deck).read()
    except OSError as error:
        print(f'antenna_strict: FAIL cannot read the kit deck: {error}', file=sys.stderr)
        return 1
    try:
        text = derive(kit_text, os.path.dirname(os.path.abspath(kit_deck)))
    except ValueError as error:
        print(f'antenna_strict: FAIL {kit_deck}: {error}', file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(out_deck)), exist_ok=True)
    with open(out_deck, 'w') as handle:
        handle.write(text)
    print(f'antenna_strict: {out_deck} derived from {kit_deck}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
