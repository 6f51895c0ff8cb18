import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from pathlib import Path


def fail(message):
    print(f"kit_update: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return file.read()


def read_cells(path):
    cells = {}
    cell = pin = None
    depth = 0
    for line in read_text(path).splitlines():
        text = line.strip()
        if depth == 1 and (match := re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)):
            cell = cells.setdefault(match[1], {"flop": False, "area": None, "inputs": set(), "outputs": {}})
        elif cell is not None and depth == 2:
            if re.match(r"(ff|ff_bank)\s*\(", text):
                cell["flop"] = True
            elif match := re.match(r"area\s*:\s*([\d.eE+-]+)", text):
                cell["area"] = float(match[1])
            elif match := re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text):
                pin = {"name": match[1], "direction": None, "function": None}
        elif pin is not None and depth == 3:
            if match := re.match(r"direction\s*:\s*(\w+)", text):
                pin["direction"] = match[1]
            elif match := re.match(r"function\s*:\s*\"([^\"]*)\"", text):
                pin["function"] = match[1]
        depth += text.count("{") - text.count("}")
        if pin is not None and depth < 3:
            if pin["direction"] == "input":
                cell["inputs"].add(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
        if depth < 2:
            cell = None
    return cells


# BOOLEAN FUNCTIONS
# Liberty's grammar: ! and ' for not, * & and a blank for and, + | for or,
# ^ for xor.
def truth_table(function, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return lambda values: any(term(values) for term in terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return lambda values: all(term(values) for term in terms)

    def parse_not():
        if peek() == "!":
            take()
            inner = parse_not()
            term = lambda values: not inner(values)
        else:
            term = parse_atom()
        while peek() == "'":
            take()
            previous = term
            term = lambda values, previous=previous: not previous(values)
        return term

    def parse_atom():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError(function)
            return term
        if token in ("0", "1"):
            return lambda values: token == "1"
        if token not in inputs:
            raise ValueError(f"{function}: {token} is no input")
        return lambda values: values[token]

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(function)
    names = sorted(inputs)
    return tuple(expression(dict(zip(names, bits))) for bits in itertools.product((False, True), repeat=len(names)))


# KIT CELLS
def drive(name):
    match = re.match(r"^[A-Z0-9]+?(x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*)_", name)
    return match[1] if match else ""


def flavour(name):
    return name.rsplit("_", 1)[1]


def gate_kind(name):
    if not re.match(r"^(AOI|OAI)\d", name):
        return None
    size = drive(name)
    if size.startswith("xp"):
        return "aoi_oai_xp"
    if re.fullmatch(r"x1", size):
        return "aoi_oai_x1"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libraries", required=True, type=Path)
    parser.add_argument("--flavours", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--banned-flavour", required=True)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--layer-rc", required=True, type=Path)
    parser.add_argument("--rules", required=True, type=Path)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--scale", required=True, type=float)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # CELLS BY FLAVOUR
    cells = {}
    for kit_flavour in arguments.flavours:
        files = sorted(arguments.libraries.glob(f"asap7sc7p5t_*_{kit_flavour}_{arguments.corner}_nldm_*.lib*"))
        if not files:
            fail(f"no Liberty file of flavour {kit_flavour} in {arguments.libraries}")
        for path in files:
            for name, cell in read_cells(path).items():
                known = cells.setdefault(name, cell)
                known["flop"] |= cell["flop"]
    tag = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    banned_tag = tag[arguments.banned_flavour]
    if not any(flavour(name) == banned_tag for name in cells):
        fail(f"no {arguments.banned_flavour} cell read")

    # BANNED CELLS
    banned = {}
    for name, cell in sorted(cells.items()):
        if cell["flop"] and flavour(name) == banned_tag:
            banned[name] = "slvt_flop"
        elif kind := gate_kind(name):
            banned[name] = kind
    if not any(kind == "slvt_flop" for kind in banned.values()):
        fail("no SLVT flip-flop found")
    for kind in ("aoi_oai_xp", "aoi_oai_x1"):
        if kind not in banned.values():
            fail(f"no {kind} cell found")

    # REPLACEMENTS
    # A flop keeps its name in another flavour. No AOI or OAI function of the
    # kit has a drive above x1, so each banned gate becomes the AND-OR or
    # OR-AND cell of the same inputs and flavour, followed by an inverter.
    dont_use = arguments.dont_use.split()

    def allowed(name):
        return name not in banned and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)

    def smallest(names):
        return min(names, key=lambda name: (cells[name]["area"] or 0.0, name)) if names else None

    tables = {}
    for name, cell in cells.items():
        if len(cell["outputs"]) == 1 and all(cell["outputs"].values()) and len(cell["inputs"]) <= 10:
            function = next(iter(cell["outputs"].values()))
            # Sequential cells name their internal state and are left out.
            try:
                tables[name] = truth_table(function, cell["inputs"])
            except (ValueError, IndexError):
                continue

    swaps = []
    for name, kind in banned.items():
        base = name.rsplit("_", 1)[0]
        if kind == "slvt_flop":
            choices = [f"{base}_{tag[other]}" for other in arguments.flavours
                       if tag[other] != banned_tag and f"{base}_{tag[other]}" in cells]
            swaps.append((name, kind, ",".join(choices) or "-", "-"))
            continue
        cell = cells[name]
        if name not in tables:
            fail(f"{name}: cannot read the function of its output")
        output = next(iter(cell["outputs"]))
        inverse = tuple(not bit for bit in tables[name])
        same = [other for other, table in tables.items()
                if flavour(other) == flavour(name) and allowed(other) and table == inverse
                and cells[other]["inputs"] == cell["inputs"] and output in cells[other]["outputs"]]
        inverters = [other for other, table in tables.items()
                     if flavour(other) == flavour(name) and allowed(other) and table == (True, False)
                     and not other.startswith("CK")]
        replacement = smallest(same)
        inverter = smallest(inverters) if replacement else None
        swaps.append((name, kind, replacement or "-", inverter or "-"))

    # LAYER RC
    layers = set(arguments.layers)
    scaled_layers = set()
    lines = []
    for line in arguments.layer_rc.read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)", line)
        wire = re.match(r"(\s*set_wire_rc\s+-(?:signal|clock)\s.*-capacitance\s+)(\S+)(.*)", line)
        if match and match[2] in layers:
            lines.append(f"{match[1]}{float(match[3]) * arguments.scale:.6E}{match[4]}")
            scaled_layers.add(match[2])
        elif wire:
            # The wire estimate is one figure for every signal layer, nearly
            # all of whose length lies on the scaled layers.
            lines.append(f"{wire[1]}{float(wire[2]) * arguments.scale:.6E}{wire[3]}")
        else:
            lines.append(line)
    if scaled_layers != layers:
        fail(f"{arguments.layer_rc} sets no capacitance for {' '.join(sorted(layers - scaled_layers))}")
    (arguments.out / "set_layer_rc.tcl").write_text("\n".join(lines) + "\n")

    # EXTRACTION RULES
    # Each distance row holds spacing, coupling, fringe and resistance per unit
    # length. Coupling and fringe are scaled in every table of a wire on the
    # named layers; the resistance tables (RESOVER) stay.
    numbers = {int(layer.lstrip("Mm")) for layer in layers}
    rows = 0
    scaling = False
    lines = []
    for line in arguments.rules.read_text().splitlines():
        if match := re.match(r"Metal\s+(\d+)\s+(\w+)", line):
            scaling = int(match[1]) in numbers and match[2] != "RESOVER"
        elif line.startswith("END DIST"):
            pass
        elif scaling and (fields := line.split()) and len(fields) == 4 and re.fullmatch(r"[\d.eE+-]+", fields[0]):
            fields[1] = f"{float(fields[1]) * arguments.scale:.6g}"
            fields[2] = f"{float(fields[2]) * arguments.scale:.6g}"
            line = " ".join(fields)
            rows += 1
        lines.append(line)
    if rows == 0:
        fail(f"{arguments.rules} has no distance table for metal {sorted(numbers)}")
    (arguments.out / arguments.rules.name).write_text("\n".join(lines) + "\n")

    # OUTPUTS
    (arguments.out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in banned))
    (arguments.out / "cell_swaps.txt").write_text("".join(" ".join(swap) + "\n" for swap in swaps))

    print(f"kit_update: {len(banned)} banned masters")
    for kind in ("slvt_flop", "aoi_oai_xp", "aoi_oai_x1"):
        print(f"  {kind:12s} {sum(1 for value in banned.values() if value == kind)}")
    functions = {re.match(r"^(AOI|OAI)\d+", name)[0] for name in cells if re.match(r"^(AOI|OAI)\d", name)}
    left = sorted(name for name in cells if re.match(r"^(AOI|OAI)\d", name) and allowed(name))
    print(f"  AOI and OAI functions {len(functions)}, allowed AOI and OAI masters left {len(left)}")
    unmatched = sorted({name.rsplit('_', 1)[0] for name, kind, replacement, inverter in swaps if replacement == "-"})
    print(f"  banned masters without a replacement: {len(unmatched)} ({' '.join(unmatched)})")
    print(f"  layer RC scaled by {arguments.scale} on {' '.join(sorted(scaled_layers))}; "
          f"{rows} rule rows scaled in {arguments.rules.name}")


if __name__ == "__main__":
    main()
