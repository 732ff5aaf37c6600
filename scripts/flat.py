"""Levels, parasitics and sta sessions shared by the flat timing scripts."""

import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
CORNERS = ("SS", "FF")


class CannotRun(Exception):
    pass


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def placed_views(database, sdc, work):
    """Netlist and placement-estimated SPEF written from a database."""
    name = os.path.splitext(os.path.basename(database))[0]
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(database))))
    prefix = os.path.join(work, "views", f"{level}_{name}")
    os.makedirs(os.path.dirname(prefix), exist_ok=True)
    fresh = all(os.path.isfile(prefix + suffix) and os.path.getmtime(prefix + suffix) > os.path.getmtime(database)
                for suffix in (".v", ".spef"))
    if fresh:
        return prefix + ".v", prefix + ".spef"
    environment = dict(os.environ, DATABASE=database, SDC=sdc, OUT=prefix)
    with open(prefix + ".log", "w") as log:
        try:
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                 os.path.join(HERE, "placed_views.tcl")],
                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"views of {database}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"no views written from {database} (see {prefix}.log)")
    return prefix + ".v", prefix + ".spef"


def level_files(design, spef, sdc, work, corner):
    """Netlist, parasitics and a note on them for one level and corner."""
    if not os.path.isfile(design):
        raise CannotRun(f"{design} not found")
    if design.endswith(".odb"):
        if spef:
            raise CannotRun(f"{design} is a database: give its netlist with the SPEF")
        netlist, estimate = placed_views(design, sdc, work)
        return netlist, estimate, f"parasitics estimated from the placement of {design}"
    if not design.endswith(".v"):
        raise CannotRun(f"{design} is neither a netlist (.v) nor a database (.odb)")
    if not spef:
        return design, None, f"no SPEF for {design}: wires ideal, pin loads only"
    spef = spef.replace("{corner}", corner)
    if not os.path.isfile(spef):
        raise CannotRun(f"{spef} not found")
    return design, spef, f"parasitics from {spef}"


def session(tcl, environment, log, limit=1800):
    """Run one sta session and return its RESULT lines, split into words."""
    environment = dict(os.environ, **environment)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", tcl],
                                env=environment, capture_output=True, text=True, timeout=limit, cwd=REPOSITORY)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"sta {os.path.basename(tcl)}: {error}")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        errors = [line for line in result.stdout.splitlines() if line.startswith(("ERROR", "Error"))]
        raise CannotRun(f"sta session failed ({'; '.join(errors[-3:]) or 'no result'}), see {log}")
    return [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("RESULT ")]


def sessions(jobs):
    """Run (key, tcl, environment, log) jobs two at a time; return {key: results}."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {pool.submit(session, tcl, environment, log): key for key, tcl, environment, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def flat_environment(top, stage, sdc, work, corner, block_path="u_stage1", notes=None):
    """Environment for flat_design.tcl: the top, and the stage block at block_path when given."""
    netlists = []
    spef = []
    levels = [(".", top)] if stage is None else [(block_path, stage), (".", top)]
    for path, (design, parasitics, level_sdc) in levels:
        netlist, parasitics, note = level_files(design, parasitics, level_sdc, work, corner)
        netlists.append(netlist)
        if parasitics:
            spef += [path, parasitics]
        if notes is not None and note not in notes:
            notes.append(note)
    environment = {"CORNER": corner, "NETLISTS": " ".join(netlists), "SPEF": " ".join(spef),
                   "BLOCK_PATHS": "" if stage is None else block_path}
    if sdc:
        environment["SDC"] = sdc
    return environment


def add_level_arguments(parser, stage=True):
    parser.add_argument("--top", required=True, help="top netlist (.v) or placed database (.odb)")
    parser.add_argument("--top-spef", help="top SPEF; {corner} is replaced by SS or FF")
    if stage:
        parser.add_argument("--stage", required=True, help="stage netlist (.v) or placed database (.odb)")
        parser.add_argument("--stage-spef", help="stage SPEF; {corner} is replaced by SS or FF")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "figures"))
