"""Levels, parasitics and sta sessions shared by the flat timing scripts."""

import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
CORNERS = ("SS", "FF")
STAGE_MASTER = "grenadier_stage"


class CannotRun(Exception):
    pass


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def fresh(output, *sources):
    return os.path.isfile(output) and all(os.path.getmtime(output) > os.path.getmtime(source) for source in sources)


def placed_views(database, sdc, work):
    """Netlist and placement-estimated SPEF written from a database."""
    name = os.path.splitext(os.path.basename(database))[0]
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(database))))
    prefix = os.path.join(work, "views", f"{level}_{name}")
    os.makedirs(os.path.dirname(prefix), exist_ok=True)
    sources = (database, sdc, os.path.join(HERE, "placed_views.tcl"), os.path.abspath(__file__))
    if fresh(prefix + ".v", *sources) and fresh(prefix + ".spef", *sources):
        return prefix + ".v", prefix + ".spef"

    # The estimate skips the nets of ideal clocks, which would leave every clock tree without wires.
    views_sdc = prefix + ".sdc"
    with open(views_sdc, "w") as file:
        file.write(f"source {{{os.path.abspath(sdc)}}}\nset_propagated_clock [all_clocks]\n")
    environment = dict(os.environ, DATABASE=database, SDC=views_sdc, OUT=prefix)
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
    spef = corner_file(spef, corner)
    return design, spef, f"parasitics from {spef}"


def corner_file(pattern, corner):
    """A file named with {corner}: sign-off's parasitics say SS.spef, the flow's views grenadier_stage_ss.spef."""
    if "{corner}" not in pattern:
        if not os.path.isfile(pattern):
            raise CannotRun(f"{pattern} not found")
        return pattern
    tried = []
    for name in (corner.upper(), corner.lower()):
        path = pattern.replace("{corner}", name)
        if os.path.isfile(path):
            return path
        tried.append(path)
    raise CannotRun(f"neither {' nor '.join(tried)} found")


UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Ports and the nets chosen by wanted(name, connections) of a SPEF file, names unmapped, in pF and ohm."""
    names = {}
    ports = {}
    scales = {}
    nets = []

    def unmapped(token):
        if token.startswith("*"):
            head, colon, tail = token[1:].partition(":")
            if head.isdigit():
                if head not in names:
                    raise CannotRun(f"{path}: no name for {token}")
                return names[head] + colon + tail
        return token

    section = None
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if net is None:
                    if key in ("*C_UNIT", "*R_UNIT"):
                        scales[key] = float(words[1]) * UNITS[words[2].upper()]
                    elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = key
                    elif key == "*D_NET":
                        net = {"name": unmapped(words[1]), "total": float(words[2]), "connections": [], "lines": []}
                        section = None
                    elif section == "*NAME_MAP":
                        names[key[1:]] = words[1]
                    elif section == "*PORTS":
                        ports[unmapped(key)] = words[1]
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                elif key == "*END":
                    if wanted(net["name"], net["connections"]):
                        capacitance = scales["*C_UNIT"]
                        resistance = scales["*R_UNIT"]
                        net["total"] *= capacitance
                        net["lines"] = [(kind, [unmapped(word) for word in words[1:-1]],
                                         float(words[-1]) * (capacitance if kind == "*CAP" else resistance))
                                        for kind, words in net["lines"]]
                        nets.append(net)
                    net = None
                elif section == "*CONN":
                    if key in ("*P", "*I"):
                        net["connections"].append((key, unmapped(words[1]), words[2]))
                elif section in ("*CAP", "*RES"):
                    net["lines"].append((section, words))
            except (IndexError, KeyError, ValueError) as error:
                raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}' ({error})")
    if net is not None or len(scales) != 2:
        raise CannotRun(f"{path}: truncated or without units")
    return ports, nets


def boundary_spef(top_spef, stage_spef, block_paths, output):
    """One SPEF of the nets that cross a block boundary, top and block wires joined at the block pins.

    sta keeps one parasitic network per flat net and the last file read wins, so each such net would
    otherwise carry only the top's wires and lose the loads and wires inside the blocks. Every block
    path is a copy of the one stage, read from stage_spef."""
    if fresh(output, top_spef, stage_spef, os.path.abspath(__file__)):
        return output

    # Block paths as the top's SPEF writes them
    written = {}

    def block_pin(name):
        instance, _, pin = name.rpartition(":")
        if plain(instance) not in block_paths:
            return None
        written.setdefault(plain(instance), instance)
        return plain(instance), plain(pin)

    top_ports, top_nets = read_spef(
        top_spef, lambda name, connections: any(kind == "*I" and block_pin(pin) for kind, pin, _ in connections))
    _, stage_nets = read_spef(stage_spef, lambda name, connections: any(kind == "*P" for kind, _, _ in connections))
    by_port = {}
    for net in stage_nets:
        for kind, port, _ in net["connections"]:
            if kind == "*P":
                by_port[plain(port)] = net

    def internal(name, node):
        head, _, tail = node.rpartition(":")
        return tail.isdigit() and head == name

    merged = []
    joined = {}
    for net in top_nets:
        name = net["name"]
        pins = [block_pin(pin) for kind, pin, _ in net["connections"] if kind == "*I" and block_pin(pin)]
        junctions = {pin: f"{name}:{900000 + index}" for index, pin in enumerate(pins)}
        top_pins = {pin for _, pin, _ in net["connections"]}
        connections = [(kind, pin, direction) for kind, pin, direction in net["connections"]
                       if not (kind == "*I" and block_pin(pin))]

        def top_node(node, junctions=junctions, top_pins=top_pins, name=name):
            if block_pin(node):
                return junctions.get(block_pin(node))
            return node if internal(name, node) or node in top_pins else None
        parts = [(net, top_node)]
        for index, (path, pin) in enumerate(pins, 1):
            inner = by_port.get(pin)
            if inner is None:
                continue
            if (path, id(inner)) in joined and joined[(path, id(inner))] != name:
                raise CannotRun(f"{stage_spef}: net {inner['name']} of {path} joins "
                                f"{joined[(path, id(inner))]} and {name}")
            joined[(path, id(inner))] = name
            ports = {plain(port): junctions.get((path, plain(port)))
                     for kind, port, _ in inner["connections"] if kind == "*P"}
            if None in ports.values():
                raise CannotRun(f"{stage_spef}: net {inner['name']} of {path} reaches block pins that {name} does not")
            inner_pins = {pin for kind, pin, _ in inner["connections"] if kind == "*I"}
            prefix = written[path]
            connections += [(kind, f"{prefix}/{pin}", direction)
                            for kind, pin, direction in inner["connections"] if kind == "*I"]

            def block_node(node, inner=inner, ports=ports, inner_pins=inner_pins, offset=index * 1000000, name=name,
                           prefix=prefix):
                if plain(node) in ports:
                    return ports[plain(node)]
                if internal(inner["name"], node):
                    if int(node.rpartition(":")[2]) >= 900000:
                        raise CannotRun(f"{stage_spef}: node {node} out of range")
                    return f"{name}:{offset + int(node.rpartition(':')[2])}"
                if node in inner_pins:
                    return f"{prefix}/{node}"
                return None
            parts.append((inner, block_node))

        capacitors = []
        resistors = []
        total = 0.0
        for part, renamed in parts:
            total += part["total"]
            for kind, nodes, value in part["lines"]:
                own = [renamed(node) for node in nodes]
                if kind == "*RES":
                    if None in own or len(own) != 2:
                        raise CannotRun(f"resistor {nodes} of {part['name']} leaves its net")
                    resistors.append((own[0], own[1], value))
                else:
                    # A coupling capacitor goes to ground on this net's side, as sta does without -keep_coupling_caps
                    own = [node for node in own if node is not None]
                    if not own:
                        raise CannotRun(f"capacitor {nodes} of {part['name']} is not on its net")
                    capacitors.append((own[0], value))
        merged.append((name, total, connections, capacitors, resistors))
    missing = sorted(set(block_paths) - set(written))
    if missing:
        raise CannotRun(f"{top_spef} reaches no pin of {', '.join(missing)}")

    ports = sorted({pin for _, _, connections, _, _ in merged for kind, pin, _ in connections if kind == "*P"})
    temporary = output + ".part"
    with open(temporary, "w") as file:
        file.write('*SPEF "ieee 1481-1999"\n*DESIGN "grenadier"\n*DATE ""\n*VENDOR ""\n*PROGRAM "scripts/flat.py"\n'
                   '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                   "*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        if ports:
            file.write("*PORTS\n" + "".join(f"{port} {top_ports.get(port, 'B')}\n" for port in ports) + "\n")
        for name, total, connections, capacitors, resistors in merged:
            file.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            file.write("".join(f"{kind} {pin} {direction}\n" for kind, pin, direction in connections))
            file.write("*CAP\n" + "".join(f"{index} {node} {value:.6g}\n"
                                          for index, (node, value) in enumerate(capacitors, 1)))
            file.write("*RES\n" + "".join(f"{index} {first} {second} {value:.6g}\n"
                                          for index, (first, second, value) in enumerate(resistors, 1)))
            file.write("*END\n\n")
    os.replace(temporary, output)
    return output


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


def stage_copies(netlist, master=STAGE_MASTER):
    """Instance paths of every copy of a block in a top netlist."""
    pattern = re.compile(rf"^\s*{master}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as file:
        copies = [plain(match.group(1)) for match in map(pattern.match, file) if match]
    if not copies:
        raise CannotRun(f"{netlist} holds no instance of {master}")
    if len(set(copies)) != len(copies):
        raise CannotRun(f"{netlist} names an instance of {master} twice")
    return sorted(copies, key=lambda path: (leaf(path), path))


def leaf(path):
    """Last name of an instance path whose hierarchy the netlist flattened into dots (g_stage2.u_stage2)."""
    return path.rpartition("/")[2].rpartition(".")[2]


def copy_labels(paths):
    """Short names of block copies for figures, unique among them."""
    labels = {path: leaf(path) for path in paths}
    if len(set(labels.values())) != len(labels):
        labels = {path: re.sub(r"\W", "_", path) for path in paths}
    return labels


def flat_environment(top, stage, sdc, work, corner, notes=None):
    """Environment for flat_design.tcl: the top, and every copy of the stage block in it when a stage is given.

    top and stage are (design, SPEF, SDC); each copy is read with the stage's netlist and SPEF."""
    top_netlist, top_parasitics, top_note = level_files(*top[:2], top[2], work, corner)
    netlists = []
    spef = []
    found = []
    paths = []
    stage_parasitics = None
    if stage is not None:
        stage_netlist, stage_parasitics, stage_note = level_files(*stage[:2], stage[2], work, corner)
        paths = stage_copies(top_netlist)
        netlists.append(stage_netlist)
        if stage_parasitics:
            for path in paths:
                spef += [path, stage_parasitics]
        found.append(stage_note)
    netlists.append(top_netlist)
    if top_parasitics:
        spef += [".", top_parasitics]
    found.append(top_note)
    if notes is not None:
        notes += [note for note in found if note not in notes]

    # Nets across the block boundaries
    if stage_parasitics and top_parasitics:
        key = hashlib.sha1("\n".join([stage_parasitics, top_parasitics] + paths).encode()).hexdigest()[:12]
        output = os.path.join(work, "boundary", f"{corner}_{key}.spef")
        os.makedirs(os.path.dirname(output), exist_ok=True)
        spef += [".", boundary_spef(top_parasitics, stage_parasitics, paths, output)]
    environment = {"CORNER": corner, "NETLISTS": " ".join(netlists), "SPEF": " ".join(spef),
                   "BLOCK_PATHS": " ".join(paths)}
    if sdc:
        environment["SDC"] = sdc
    return environment


def add_level_arguments(parser, stage=True):
    parser.add_argument("--top", required=True, help="top netlist (.v) or placed database (.odb)")
    parser.add_argument("--top-spef", help="top SPEF; {corner} is replaced by SS or FF, or else ss or ff")
    if stage:
        parser.add_argument("--stage", required=True, help="stage netlist (.v) or placed database (.odb)")
        parser.add_argument("--stage-spef", help="stage SPEF; {corner} is replaced by SS or FF, or else ss or ff")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "figures"))
