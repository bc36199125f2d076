"""Register power of each clock-gate group against an earlier build, register by register.

usage: power_saving.py REGISTERS_TSV EARLIER_INSTANCES_TSV OUT_TSV

REGISTERS_TSV is written by power_groups.tcl (register, gate, total_w); EARLIER_INSTANCES_TSV is the
instances.tsv of a sign-off power run of the earlier build. Registers are matched by name, without the cell kind that synthesis appends. Gates of a
generate loop count as one group.
"""
import re
import sys


def register_name(instance):
    """The register's name without escapes and without the cell kind that synthesis appends."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance.replace('\\', ''))


def load(path, name_column, value_column):
    values = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            values[register_name(fields[name_column])] = fields
    return values


def main():
    registers_path, earlier_path, out_path = sys.argv[1:4]
    earlier = load(earlier_path, 0, 5)
    groups = {}
    missing = 0
    with open(registers_path) as handle:
        next(handle)
        for line in handle:
            name, gate, watts = line.rstrip('\n').split('\t')
            name = register_name(name)
            group = re.sub(r'\[[0-9]+\]', '[*]', gate.replace('\\', ''))
            entry = groups.setdefault(group, {'gates': set(), 'flops': 0, 'before': 0.0, 'after': 0.0})
            entry['gates'].add(gate)
            entry['flops'] += 1
            entry['after'] += float(watts)
            if name in earlier:
                entry['before'] += float(earlier[name][5])
            else:
                missing += 1
    if missing:
        raise SystemExit(f'power_saving: {missing} registers have no match in {earlier_path}')
    rows = sorted(groups.items(), key=lambda item: item[1]['before'] - item[1]['after'], reverse=True)
    with open(out_path, 'w') as out:
        out.write('group\tgates\tflops\tbefore_mw\tafter_mw\tsaving_mw\n')
        for group, entry in rows:
            saving = entry['before'] - entry['after']
            out.write(f"{group}\t{len(entry['gates'])}\t{entry['flops']}\t{entry['before'] * 1e3:.3f}\t"
                      f"{entry['after'] * 1e3:.3f}\t{saving * 1e3:.3f}\n")
            print(f"power saving: {group:55s} {entry['flops']:5d} flops {saving * 1e3:7.3f} mW")


if __name__ == '__main__':
    main()
