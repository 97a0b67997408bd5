"""Pin directions and logic functions of the ASAP7 standard cells, from the kit's Liberty files."""

import glob
import gzip
import itertools
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

LINE = re.compile(r"""^\s*(?:
    cell\s*\(\s*"?(?P<cell>[\w$]+)"?\s*\)
  | pin\s*\(\s*"?(?P<pin>[\w$]+)"?\s*\)
  | (?P<storage>ff|latch)\s*\(\s*"?(?P<state>\w+)"?\s*,\s*"?(?P<state_bar>\w+)"?\s*\)
  | (?P<statetable>statetable)\b
  | direction\s*:\s*(?P<direction>\w+)
  | function\s*:\s*"(?P<function>[^"]*)"
  | next_state\s*:\s*"(?P<next_state>[^"]*)"
  | clocked_on\s*:\s*"(?P<clocked_on>[^"]*)"
)""", re.M | re.X)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.storage = None
        self.state = None
        self.state_bar = None
        self.next_state = None
        self.clocked_on = None
        self.statetable = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def library_paths(flavours):
    """The slow-corner Liberty files of each cell group for the given threshold flavours."""
    paths = []
    for flavour in sorted(flavours):
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_*.lib*")))
            if not found:
                raise LibertyError(f"no {group} {FLAVOURS[flavour]} slow-corner Liberty file under {LIB_DIR}")
            paths.append(found[-1])
    return paths


def read_cells(paths, wanted=None):
    """Cell name to Cell, for the cells in wanted (every cell if None)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error}")
        cell, pin = None, None
        for found in LINE.finditer(text):
            if found.group("cell"):
                name = found.group("cell")
                cell = Cell(name) if (wanted is None or name in wanted) and name not in cells else None
                if cell:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif found.group("pin"):
                pin = found.group("pin")
            elif found.group("storage"):
                cell.storage = found.group("storage")
                cell.state = found.group("state")
                cell.state_bar = found.group("state_bar")
                pin = None
            elif found.group("statetable"):
                cell.statetable = True
                pin = None
            elif found.group("direction") and pin:
                cell.directions[pin] = found.group("direction")
            elif found.group("function") is not None and pin:
                cell.functions[pin] = found.group("function")
            elif found.group("next_state") is not None:
                cell.next_state = found.group("next_state")
            elif found.group("clocked_on") is not None:
                cell.clocked_on = found.group("clocked_on")
    return cells


def kit_cells(masters):
    """Liberty cells for the kit masters in the given set."""
    flavours = set()
    for master in masters:
        found = SUFFIX.search(master)
        if found:
            flavours.add(found.group(1))
    if not flavours:
        return {}, []
    paths = library_paths(flavours)
    return read_cells(paths, set(masters)), paths


# Boolean functions in Liberty syntax
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values (0 or 1)."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise LibertyError(f"cannot read the function {expression!r}")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position] == " ":
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            if token not in values:
                raise LibertyError(f"{expression!r} uses {token}, which has no value")
            value = values[token]
        else:
            raise LibertyError(f"cannot read the function {expression!r}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    value = either()
    if peek() is not None:
        raise LibertyError(f"cannot read the function {expression!r}")
    return value


def pass_polarity(cell):
    """For a one-input combinational cell: (input, inverted) if its output follows the input, else None."""
    if cell.storage or cell.statetable:
        return None
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    function = cell.functions[outputs[0]]
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if low == high:
        return None
    return inputs[0], low == 1


def scan_polarity(cell, scan_in="SI", scan_enable="SE"):
    """For a scan flip-flop: (output pin, inverted) from SI to the output in shift, else None."""
    if cell.storage != "ff" or not cell.next_state or scan_in not in cell.directions:
        return None
    others = [pin for pin in cell.inputs() if pin not in (scan_in, scan_enable, cell.clocked_on)]
    for output in cell.outputs():
        function = cell.functions.get(output)
        if function is None:
            continue
        seen = set()
        for shifted in (0, 1):
            for bits in itertools.product((0, 1), repeat=len(others)):
                values = dict(zip(others, bits))
                values[scan_in] = shifted
                values[scan_enable] = 1
                state = evaluate(cell.next_state, values)
                value = evaluate(function, {cell.state: state, cell.state_bar: 1 - state})
                seen.add((shifted, value))
        if seen == {(0, 0), (1, 1)}:
            return output, False
        if seen == {(0, 1), (1, 0)}:
            return output, True
    return None
