"""Cell counts of a hierarchy of levels, each from a database or a netlist."""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


class CannotRun(Exception):
    pass


class Level:
    def __init__(self, source):
        self.source = source
        self.name = None
        self.core = None
        self.masters = {}  # name -> [count, area, type]


def read_database(path, log_dir):
    os.makedirs(log_dir, exist_ok=True)
    log = os.path.join(log_dir, os.path.basename(path) + ".inventory.log")
    environment = dict(os.environ, DATABASE=path)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
             os.path.join(HERE, "cell_inventory.tcl")],
            env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad on {path}: {error}")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or "INVENTORY DONE" not in result.stdout:
        raise CannotRun(f"openroad could not read {path} (see {log})")
    level = Level(path)
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "BLOCK":
            level.name = words[1]
        elif words[0] == "CORE":
            level.core = float(words[1]) * float(words[2])
        elif words[0] == "MASTER":
            level.masters[words[1]] = [int(words[3]), float(words[4]), words[2]]
    return level


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Each module of a structural netlist as a level."""
    levels = []
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = Level(path)
                current.name = re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0]
                levels.append(current)
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current is None or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                entry = current.masters.setdefault(match.group(1), [0, None, "UNKNOWN"])
                entry[0] += 1
    if not levels:
        raise CannotRun(f"no module in {path}")
    return levels


def read_levels(paths, log_dir):
    levels = []
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} not found")
        if path.endswith(".odb"):
            levels.append(read_database(path, log_dir))
        elif path.endswith(".v"):
            levels.extend(read_netlist(path))
        else:
            raise CannotRun(f"{path} is neither a database (.odb) nor a netlist (.v)")
    names = [level.name for level in levels]
    for name in names:
        if names.count(name) > 1:
            raise CannotRun(f"design {name} given twice")
    return levels


def flatten(levels):
    """Instance counts of every master from the top level down, with the levels that were expanded."""
    by_name = {level.name: level for level in levels}
    used = {master for level in levels for master in level.masters}
    tops = [level for level in levels if level.name not in used]
    if len(tops) != 1:
        raise CannotRun(f"expected one top level, found {[level.name for level in tops]}")
    counts = {}
    expanded = {}

    def walk(level, copies):
        for master, (count, area, kind) in level.masters.items():
            if master in by_name:
                expanded[master] = expanded.get(master, 0) + copies * count
                walk(by_name[master], copies * count)
            else:
                entry = counts.setdefault(master, [0, area, kind])
                entry[0] += copies * count

    walk(tops[0], 1)
    return tops[0], counts, expanded


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)
