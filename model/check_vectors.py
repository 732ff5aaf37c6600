"""Fails unless tests/cases holds exactly what model/make_vectors.py writes."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = pathlib.Path(__file__).resolve().parent / "make_vectors.py"


def first_difference(expected, actual):
    expected_lines = expected.read_text().splitlines()
    actual_lines = actual.read_text(errors="replace").splitlines()
    for number, (want, have) in enumerate(zip(expected_lines, actual_lines), 1):
        if want != have:
            return f"line {number} is {have!r}, the generator writes {want!r}"
    return f"{len(actual_lines)} lines, the generator writes {len(expected_lines)}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the committed vectors with a fresh generation.")
    parser.add_argument("--cases", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    args = parser.parse_args(argv)

    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        run = subprocess.run([sys.executable, str(GENERATOR), "--out", str(fresh), "--quiet"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout + run.stderr)
            print(f"FAIL: {GENERATOR.name} exited with {run.returncode}", file=sys.stderr)
            return 1

        generated = sorted(path.name for path in fresh.iterdir())
        if not generated:
            print(f"FAIL: {GENERATOR.name} wrote no files", file=sys.stderr)
            return 1
        if not args.cases.is_dir():
            print(f"FAIL: {args.cases} is not a folder", file=sys.stderr)
            return 1

        problems = []
        for name in generated:
            committed = args.cases / name
            if not committed.is_file():
                problems.append(f"{name}: missing")
            elif committed.read_bytes() != (fresh / name).read_bytes():
                problems.append(f"{name}: differs, {first_difference(fresh / name, committed)}")
        for path in sorted(args.cases.iterdir()):
            if path.name not in generated:
                problems.append(f"{path.name}: not written by the generator")

    if problems:
        print(f"FAIL: {args.cases} does not match the generator", file=sys.stderr)
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        print(f"Regenerate with: python3 model/make_vectors.py --out {args.cases}", file=sys.stderr)
        return 1
    print(f"PASS: {args.cases} matches the generator ({len(generated)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
