#!/usr/bin/env python3
"""Write the manifest of the hand-off folder: commit, sign-off run, notes and checksums."""
import argparse
import hashlib
import os
import subprocess
import sys

NOTES = [
    'cru_ss.spef (maximum RC) and cru_ff.spef (minimum RC) are one extraction, because ASAP7 has a single set of extraction rules',
    'the extraction takes the via resistance of V1 to V8 from the kit\'s setRC.tcl',
    'each timing model was written with its corner alone loaded, from cru_model_CORNER.sdc, which sets no driving cell',
    'cru_MODE_CORNER.sdc are the sign-off constraints with the port delays written out for that corner',
    'spares.txt lists every spare cell with its master, location and placement status, as the spare check found it in the routed DEF',
]


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f'git {" ".join(words)}: {result.stderr.strip()}')
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--run', required=True, help='sign-off run that the layout passed')
    parser.add_argument('--config', required=True, help='sign-off configuration of that run')
    parser.add_argument('--design', required=True, help='design file of the build')
    parser.add_argument('--macro', required=True, help='SRAM macro master')
    parser.add_argument('files', nargs='+')
    options = parser.parse_args()

    for option in ('run', 'config', 'design', 'macro'):
        if not getattr(options, option):
            sys.exit(f'manifest: no {option} named')
    if not os.path.exists(f'runs/{options.run}.rst'):
        sys.exit(f'manifest: no run record runs/{options.run}.rst')
    name = 'manifest.txt'
    present = set(os.listdir(options.folder)) - {name}
    missing = sorted(set(options.files) - present)
    extra = sorted(present - set(options.files))
    if missing or extra:
        sys.exit(f'manifest: {options.folder} lacks {missing or "nothing"} and holds {extra or "nothing"} besides')

    commit = git('rev-parse', 'HEAD').strip()
    dirty = bool(git('status', '--porcelain').strip())
    lines = [
        'design cru',
        f'commit {commit}{" dirty" if dirty else ""}',
        f'design_file {options.design}',
        f'signoff_config {options.config}',
        f'signoff_run {options.run}',
        f'macro {options.macro}',
    ]
    lines += [f'note {note}' for note in NOTES]
    lines += [f'{sha256(os.path.join(options.folder, file))}  {file}' for file in sorted(options.files)]
    with open(os.path.join(options.folder, name), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
