#!/usr/bin/env python3
import filecmp
import os
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)

from jdec_model import BitReader
from qm import QMEncoder, QMDecoder


def known_answer():
    # the coder test sequence of t.81 annex k.4.1, one context from state 0
    plain = bytes.fromhex('00020051 000000c0 0352872a aaaaaaaa 82c02000 fcd79ef6 74eaabf7 697ee74c')
    coded = bytes.fromhex('655b5144 f7969d51 7855bfff 00fc5184 c7cef939 00287d46 708ecbc0 f6')
    decisions = [byte >> (7 - i) & 1 for byte in plain for i in range(8)]
    encoder = QMEncoder()
    for decision in decisions:
        encoder.code('k41', decision)
    decoder = QMDecoder(BitReader(coded, 0).next_byte)
    decoded = [decoder.decode('k41') for _ in decisions]
    return encoder.flush() == coded and decoded == decisions


def main():
    root = os.path.dirname(here)
    committed = os.path.join(root, 'tests', 'cases')
    failed = []

    if not known_answer():
        failed.append('qm coder against t.81 k.4.1')

    with tempfile.TemporaryDirectory() as scratch:
        run = subprocess.run([sys.executable, os.path.join(here, 'gen_cases.py'), '--out', scratch],
                             capture_output=True, text=True)
        sys.stdout.write(run.stdout)
        if run.returncode != 0:
            sys.stdout.write(run.stderr)
            failed.append('generator')
        # the throughput check's failing logs are written by hand
        names = sorted((set(os.listdir(scratch)) | set(os.listdir(committed))) - {'throughput'})
        for name in names:
            fresh = os.path.join(scratch, name)
            kept = os.path.join(committed, name)
            if os.path.isdir(fresh) or os.path.isdir(kept):
                if not (os.path.isdir(fresh) and os.path.isdir(kept)):
                    failed.append(name)
                    continue
                files = sorted(set(os.listdir(fresh)) | set(os.listdir(kept)))
                match, mismatch, errors = filecmp.cmpfiles(fresh, kept, files, shallow=False)
                if mismatch or errors:
                    failed.append('%s (%s)' % (name, ' '.join(mismatch + errors)))
            elif not (os.path.isfile(fresh) and os.path.isfile(kept) and filecmp.cmp(fresh, kept, shallow=False)):
                failed.append(name)
        checked = len(names) + 1

    for name in failed:
        print('differs: %s' % name)
    print('cases: %d passed, %d failed' % (checked - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
