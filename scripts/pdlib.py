"""Helpers for the project's checks, for Liberty areas, netlists and odb queries."""

import glob
import gzip
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*[(;#]", re.M)


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def liberty_areas(paths=None):
    """Cell name to area in um2, from the kit's slow-corner Liberty files of every threshold."""
    if paths is None:
        paths = sorted(glob.glob(os.path.join(KIT_LIB_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not paths:
        raise CheckError(f"no Liberty files found under {KIT_LIB_DIR}")
    areas = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        current = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = cell.match(line)
                if found:
                    current = found.group(1)
                    continue
                found = area.match(line)
                if found and current and current not in areas:
                    areas[current] = float(found.group(1))
                    current = None
    return areas


def read_netlist(path):
    """Module name to its list of (cell or module, instance) pairs, from a structural Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.split(r"^\s*endmodule\b", text, flags=re.M):
        header = MODULE.search(body)
        if not header:
            continue
        name = header.group(1).lstrip("\\")
        cells = []
        for found in INSTANCE.finditer(body[header.end():]):
            kind = found.group(1).lstrip("\\")
            if kind in KEYWORDS:
                continue
            cells.append((kind, found.group(2).lstrip("\\")))
        modules[name] = cells
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def module_area(modules, areas, name, memo=None):
    """Cell count and area of a module with everything below it."""
    if memo is None:
        memo = {}
    if name in memo:
        return memo[name]
    count, total = 0, 0.0
    for kind, instance in modules[name]:
        if kind in modules:
            sub_count, sub_area = module_area(modules, areas, kind, memo)
            count += sub_count
            total += sub_area
        elif kind in areas:
            count += 1
            total += areas[kind]
        else:
            raise CheckError(f"{name}/{instance}: cell {kind} has no Liberty area")
    memo[name] = (count, total)
    return memo[name]


def run_openroad(script, environment=None):
    """Runs a Tcl script in openroad with four threads and returns its output."""
    env = dict(os.environ)
    env.update(environment or {})
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                              env=env, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise CheckError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CheckError("openroad timed out")
    if done.returncode != 0:
        raise CheckError(f"openroad failed ({done.returncode}):\n{done.stdout[-3000:]}{done.stderr[-3000:]}")
    return done.stdout


def odb_facts(odb):
    """Facts about a database, as the lines 'KEY field ...' that odb_facts.tcl prints."""
    if not os.path.isfile(odb):
        raise CheckError(f"{odb}: no such database")
    output = run_openroad(os.path.join(REPO, "scripts", "odb_facts.tcl"), {"FACTS_ODB": os.path.abspath(odb)})
    facts = {}
    for line in output.splitlines():
        if line.startswith("FACT "):
            fields = line.split()
            facts.setdefault(fields[1], []).append(fields[2:])
    if "END" not in facts:
        raise CheckError(f"{odb}: the database query did not finish:\n{output[-3000:]}")
    return facts


PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def utilization(facts):
    """Cell and macro area and core area in um2, taps, fill and decap left out."""
    x0, y0, x1, y1 = (float(value) for value in facts["CORE"][0])
    core = (x1 - x0) * (y1 - y0)
    cells = 0.0
    for name, count, area, kind, _ in facts["MASTER"]:
        if kind.startswith(PHYSICAL) or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += int(count) * float(area)
    return cells, core
