#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

# flip-flop pins of the kit by the names of eqcheck's compare points
REGISTER_PINS = {'data': 'D', 'clear': 'RESET_B', 'clear or preset': 'RESET_B', 'clock': 'CLK'}


def fail(message):
    raise SystemExit(f'eco_compare: {message}')


def point(name):
    if ':' in name:
        instance, kind = name.rsplit(':', 1)
        if kind not in REGISTER_PINS:
            fail(f'the point {name} is of a kind that has no pin here')
        return f'pin {instance} {REGISTER_PINS[kind]}'
    if '.' in name:
        instance, pin = name.rsplit('.', 1)
        return f'pin {instance} {pin}'
    return f'port {name}'


def main():
    parser = argparse.ArgumentParser(prog='eco_compare.py')
    parser.add_argument('golden')
    parser.add_argument('candidate')
    parser.add_argument('boxes')
    parser.add_argument('liberty')
    parser.add_argument('out')
    parser.add_argument('--top', required=True)
    parser.add_argument('--constant', action='append', default=[])
    parser.add_argument('--ignore', action='append', default=[])
    parser.add_argument('--cloned-gates', action='store_true')
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder
    work = os.path.realpath(arguments.out)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, 'in'))
    for source, target in ((arguments.golden, 'golden.v'), (arguments.candidate, 'candidate.v'),
                           (arguments.boxes, 'boxes.v')):
        shutil.copyfile(source, os.path.join(work, 'in', target))
    constants = ', '.join(item.replace('=', ': ') for item in arguments.constant)
    ignored = ', '.join(arguments.ignore)
    threads = os.environ.get('THREADS', '4')

    # paired registers and one sweep over the points, so that every point that differs is named
    # eqcheck pairs copies of clock gates only in its candidate, so a golden that holds them goes second.
    order = ['candidate', 'golden'] if arguments.cloned_gates else ['golden', 'candidate']
    clones = 'cloned_gates: allow\n' if arguments.cloned_gates else ''
    job = f"""input_paths:
  - ['in/{order[0]}.v', 'in/boxes.v']
  - ['in/{order[1]}.v', 'in/boxes.v']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: ['{os.path.realpath(arguments.liberty)}']
mode: strict
registers: paired
{clones}search: points
control_rule: off
constants: {{{constants}}}
ignored_cells: [{ignored}]
threads: {threads}
report_json: 'report.json'
budget_wall_s: 600
"""
    with open(os.path.join(work, 'job.yaml'), 'w') as out:
        out.write(job)
    command = [os.environ.get('EQUIV', 'eqcheck'), '--config', 'job.yaml']
    with open(os.path.join(work, 'equiv.log'), 'w') as log:
        try:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f'{command[0]} does not run ({error})')
    try:
        report = json.load(open(os.path.join(work, 'report.json')))
    except (OSError, ValueError):
        fail(f'no report (exit {status}), see {work}/equiv.log')

    codes = [reason['code'] for reason in report.get('reasons', [])]
    passed = status == 0 and report['verdict'] == 'EQUIVALENT'
    if not passed and not (status == 2 and codes == ['points-left']):
        fail(f'{report["verdict"]} (exit {status}): {report["why"]}')

    # every point compared, in both designs
    for design in report['designs']:
        points = design['compare_points']
        loose = {key: points[key] for key in ('one_sided', 'agreed_open', 'open', 'broken', 'pass_through',
                                              'cell_mismatch', 'sink_only_pins_ignored') if points[key]}
        loose.update({key: value for key, value in points['skipped'].items() if value})
        if loose or points['common'] != points['collected']:
            fail(f'the {design["role"]} has points that were not compared: {loose}')

    # a pass, or a complete list of the points that differ
    names = []
    if not passed:
        # the reason lists every point, the diagnosis only the first few hundred with their values
        reason = report['reasons'][0]
        diagnosis = report['diagnosis']
        unmatched = [entry for entry in diagnosis['unmatched']
                     if not (arguments.cloned_gates and entry['cause'].startswith('gate:'))]
        if (diagnosis['undecided'] or unmatched or diagnosis['open'] or diagnosis['notes']
                or len(reason['objects']) != reason['objects_count']
                or diagnosis['failing_found'] != reason['objects_count']
                or not all(item.startswith('differs ') for item in reason['objects'])):
            fail(f'the list of points is not complete: {report["why"]}')
        names = [item.removeprefix('differs ') for item in reason['objects']]
        unpaired = [entry for entry in diagnosis['failing'] if entry['golden'] != entry['candidate']]
        if unpaired:
            fail(f'{len(unpaired)} points were paired by behaviour, such as {unpaired[0]}')
        if not {point(entry['candidate']) for entry in diagnosis['failing']} <= set(map(point, names)):
            fail('the diagnosis names points that the reason does not')

    counts = next(design for design in report['designs']
                  if design['role'] == order[1])['compare_points']
    with open(os.path.join(work, 'points.txt'), 'w') as out:
        out.write(f'points ports {counts["top_outputs"]}\n')
        out.write(f'points register_pins {counts["sequential_inputs"]}\n')
        out.write(f'points box_pins {counts["other"]}\n')
        for name in names:
            out.write(f'differ {point(name)}\n')
    print(f'eco_compare: {counts["collected"]} points, {len(names)} differ, '
          f'{report["resources"]["wall_s"]:.1f} s')


if __name__ == '__main__':
    main()
