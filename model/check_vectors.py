"""Fails unless every vector folder holds exactly what model/make_vectors.py writes for its stage count."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = pathlib.Path(__file__).resolve().parent / "make_vectors.py"

# Stage count and folder of each vector set, as make_vectors.py writes them by default
FOLDERS = {
    1: REPOSITORY / "tests" / "cases",
    2: REPOSITORY / "tests" / "cases" / "two_stage",
}

# Folders inside the vector folders that hold another test's inputs, with the generator that each must hold
OTHER_CASES = {
    REPOSITORY / "tests" / "cases" / "full_drc": "make_case.py",
}


def first_difference(expected, actual):
    expected_lines = expected.read_text().splitlines()
    actual_lines = actual.read_text(errors="replace").splitlines()
    for number, (want, have) in enumerate(zip(expected_lines, actual_lines), 1):
        if want != have:
            return f"line {number} is {have!r}, the generator writes {want!r}"
    return f"{len(actual_lines)} lines, the generator writes {len(expected_lines)}"


def check(cases, stages):
    """Problems of one folder against a fresh generation, or None when it matches."""
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        run = subprocess.run([sys.executable, str(GENERATOR), "--stages", str(stages), "--out", str(fresh), "--quiet"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout + run.stderr)
            return [f"{GENERATOR.name} --stages {stages} exited with {run.returncode}"]

        generated = sorted(path.name for path in fresh.iterdir())
        if not generated:
            return [f"{GENERATOR.name} --stages {stages} wrote no files"]
        if not cases.is_dir():
            return [f"{cases} is not a folder"]

        # The two-stage folder sits inside the one-stage folder and is checked on its own
        nested = {folder.resolve() for folder in FOLDERS.values()}
        problems = []
        for name in generated:
            committed = cases / name
            if not committed.is_file():
                problems.append(f"{name}: missing")
            elif committed.read_bytes() != (fresh / name).read_bytes():
                problems.append(f"{name}: differs, {first_difference(fresh / name, committed)}")
        others = {folder.resolve(): generator for folder, generator in OTHER_CASES.items()}
        for path in sorted(cases.iterdir()):
            if path.name in generated or path.resolve() in nested:
                continue
            if path.resolve() in others:
                if not (path / others[path.resolve()]).is_file():
                    problems.append(f"{path.name}: another test's folder without its generator {others[path.resolve()]}")
                continue
            problems.append(f"{path.name}: not written by the generator")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Compare the committed vectors with a fresh generation. With no option both vector folders "
                    "are checked: tests/cases (one stage) and tests/cases/two_stage (two stages).")
    parser.add_argument("--stages", type=int, choices=sorted(FOLDERS),
                        help="check one folder, generated with this stage count")
    parser.add_argument("--cases", type=pathlib.Path,
                        help="folder to check (default: the folder of the stage count)")
    args = parser.parse_args(argv)
    if args.cases is not None and args.stages is None:
        parser.error("--cases needs --stages")

    if args.stages is None:
        targets = list(FOLDERS.items())
    else:
        targets = [(args.stages, args.cases or FOLDERS[args.stages])]

    failed = False
    for stages, cases in targets:
        problems = check(cases, stages)
        if problems:
            failed = True
            print(f"FAIL: {cases} does not match the generator with {stages} stage(s)", file=sys.stderr)
            for problem in problems:
                print(f"  {problem}", file=sys.stderr)
            print(f"Regenerate with: python3 model/make_vectors.py --stages {stages} --out {cases}", file=sys.stderr)
        else:
            print(f"PASS: {cases} matches the generator with {stages} stage(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
