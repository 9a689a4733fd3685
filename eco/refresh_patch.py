#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PATCH = "eco/release_1_5.patch"
COPIED = ["design.json", "rtl", "tb", "sim", "model", "tests/cases", "tests/xcheck_tb.sv"]
COPY_PREFIX = "build/eco/src/"
GENERATED = re.compile(r"tests/cases/\w+\.(stim|expect|cfg|lock)$")
LOCKED = re.compile(r"tests/cases/workload\.\w+$")


def fail(message):
    print(f"eco patch: FAIL, {message}")
    sys.exit(1)


def copy_sources(folder):
    for name in COPIED:
        source, target = ROOT / name, folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)


def files_below(folder):
    found = set()
    for path in folder.rglob("*"):
        if path.is_file() and "__pycache__" not in path.parts:
            found.add(path.relative_to(folder).as_posix())
    return found


def sections(text):
    # one section a file, each opened by its "diff -u a/NAME b/NAME" line
    parts = {}
    name = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"diff -u a/(\S+) b/\S+$", line)
        if match:
            name = match.group(1)
            parts[name] = ""
        elif name is None:
            fail(f"{PATCH} has text before its first file")
        parts[name] += line
    return parts


def copy_design(text):
    # the copy's design.json names its own RTL, bench, cases and model, and gives every run its cases
    design = json.loads(text)
    bench = design["bench"]
    moved = [(name, COPY_PREFIX + name) for name in design["files"] + bench["files"] + bench["data"]]
    moved.append((design["model"], COPY_PREFIX + design["model"]))
    for args in bench["plusargs"]:
        if "+cases=" in args:
            fail(f"a bench run already names its cases: {args}")
        moved.append((args, f"{args} +cases={COPY_PREFIX}tests/cases"))
    for old, new in moved:
        text, count = re.subn(f'"{re.escape(old)}"', lambda match: f'"{new}"', text)
        if count != 1:
            fail(f'design.json holds "{old}" {count} times, so its copy cannot be written')
    return text


def unified(before, after, name):
    result = subprocess.run(["diff", "-u", "--label", f"a/{name}", "--label", f"b/{name}", before, after],
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail(f"diff of {name}: {result.stderr.strip()}")
    return f"diff -u a/{name} b/{name}\n{result.stdout}" if result.returncode else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--check", action="store_true", help="fail if the patch is out of date, write nothing")
    args = parser.parse_args()
    os.chdir(ROOT)

    bench = (ROOT / "tb/cru_tb.sv").read_text()
    if '"cases=%s"' not in bench:
        fail("tb/cru_tb.sv no longer takes +cases=, so the copy's runs cannot name their cases")

    work = args.work.resolve()
    if work == ROOT or ROOT.is_relative_to(work):
        fail(f"refusing to empty {work}")
    shutil.rmtree(work, ignore_errors=True)
    before, after = work / "a", work / "b"
    copy_sources(before)
    copy_sources(after)

    # Hand-written changes come from the patch, with patch's usual fuzz, because the
    # root may have moved their context. Each place is shown, and the new patch has
    # exact context again. The cases and the copy's design.json are made again.
    parts = sections((ROOT / PATCH).read_text())
    kept = "".join(text for name, text in parts.items() if not GENERATED.match(name) and name != "design.json")
    applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-r", "-", "-d", str(after)],
                             input=kept, capture_output=True, text=True)
    for line in applied.stdout.splitlines():
        if line.startswith("Hunk"):
            print(f"eco patch: {line}")
    if applied.returncode:
        fail(f"the hand-written hunks no longer apply to the root:\n{applied.stdout}{applied.stderr}")
    design = after / "design.json"
    design.write_text(copy_design(design.read_text()))

    # the root's cases must be its generator's, or the patch would carry their drift
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    fresh = work / "root_cases"
    for generator, out in ((ROOT, fresh), (after, after / "tests/cases")):
        generated = subprocess.run([sys.executable, str(generator / "tests/cases/gen_cases.py"), "--out", str(out)],
                                   capture_output=True, text=True, env=environment)
        if generated.returncode:
            fail(f"the generator of {generator} failed:\n{generated.stdout}{generated.stderr}")
    stale = [path.name for path in sorted(fresh.iterdir())
             if not filecmp.cmp(path, ROOT / "tests/cases" / path.name, shallow=False)]
    if stale:
        fail(f"tests/cases is not what its generator writes ({', '.join(stale)}); regenerate it at the root first")

    names = files_below(before) | files_below(after)
    alone = sorted(names ^ (files_below(before) & files_below(after)))
    if alone:
        fail(f"files on one side only: {', '.join(alone)}")
    changed = sorted(name for name in names if not filecmp.cmp(before / name, after / name, shallow=False))
    locked = [name for name in changed if LOCKED.match(name)]
    if locked:
        fail(f"the patched model changes the locked workload files: {', '.join(locked)}")
    text = "".join(unified(before / name, after / name, name) for name in changed)

    old = (ROOT / PATCH).read_text()
    status = "up to date" if text == old else "out of date"
    print(f"eco patch: {len(changed)} files, {len(text.encode())} bytes, {status}")
    for name in changed:
        print(f"  {name}")
    if args.check:
        if text != old:
            (work / "release_1_5.patch").write_text(text)
            fail(f"{PATCH} differs from the one made from the root (new one in {work})")
        return
    if text != old:
        (ROOT / PATCH).write_text(text)
        print(f"eco patch: {PATCH} rewritten")


if __name__ == "__main__":
    main()
