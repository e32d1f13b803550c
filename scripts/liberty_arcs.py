import re
import sys
from bisect import bisect_right

# ARGUMENTS
# liberty_arcs.py FUNC_LIBERTY SHIFT_LIBERTY SDC_DIR TOLERANCE_NS ROUTED_TABLE...
liberty_files = {"func": sys.argv[1], "shift": sys.argv[2]}
sdc_folder, tolerance = sys.argv[3], float(sys.argv[4])
routed_files = sys.argv[5:]


class Unparsed(Exception):
    pass


# LIBERTY READER
# Groups become (kind, arguments, attributes, children); a simple attribute keeps its text, a complex one
# its argument list. Comments and line continuations go first.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unparsed("the file ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise Unparsed(f"'{expected}' expected near token {position}, found '{token}'")
        position += 1
        return token

    def group(kind, arguments):
        attributes, children = {}, []
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = []
                while stream[position] != ";":
                    value.append(take())
                take(";")
                attributes[name] = " ".join(value).strip('"')
                continue
            take("(")
            values = []
            while stream[position] != ")":
                token = take()
                if token != ",":
                    values.append(token.strip('"'))
            take(")")
            if position < len(stream) and stream[position] == "{":
                take("{")
                children.append(group(name, values))
                take("}")
            else:
                if position < len(stream) and stream[position] == ";":
                    take(";")
                attributes.setdefault(name, values)
        return (kind, arguments, attributes, children)

    kind = take()
    take("(")
    arguments = []
    while stream[position] != ")":
        token = take()
        if token != ",":
            arguments.append(token.strip('"'))
    take(")")
    take("{")
    try:
        top = group(kind, arguments)
    except IndexError:
        raise Unparsed("the file ends inside a group")
    take("}")
    return top


def numbers(values, what):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise Unparsed(f"{what}: not a list of numbers: {values}")


def table(group, templates):
    kind, arguments, attributes, _ = group
    if arguments == ["scalar"]:
        value = numbers(attributes.get("values", []), f"{kind} values")
        if len(value) != 1:
            raise Unparsed(f"{kind}: scalar table with {len(value)} values")
        return [], [[0.0]], [value]
    if not arguments or arguments[0] not in templates:
        raise Unparsed(f"{kind}: unknown template {arguments}")
    template = templates[arguments[0]]
    axes, variables = [], []
    for number in ("1", "2"):
        source = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if source is not None:
            axes.append(numbers(source, f"{kind} index_{number}"))
            variables.append(template.get(f"variable_{number}"))
    if "values" not in attributes or not axes:
        raise Unparsed(f"{kind}: no values or indices")
    rows = [numbers([row], f"{kind} values") for row in attributes["values"]]
    width = len(axes[1]) if len(axes) == 2 else len(axes[0])
    if len(axes) == 2 and len(rows) != len(axes[0]) or any(len(row) != width for row in rows):
        raise Unparsed(f"{kind}: {len(rows)} rows of {[len(row) for row in rows]} for indices {[len(a) for a in axes]}")
    return variables, axes, rows


def between(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    right = min(max(bisect_right(axis, value), 1), len(axis) - 1)
    left = right - 1
    return left, right, (value - axis[left]) / (axis[right] - axis[left])


def look_up(variables, axes, rows, point):
    # Linear in each index, and straight on past the table's ends, as the timers do.
    if any(variable not in point for variable in variables):
        raise Unparsed(f"a table indexed by {variables}, where {sorted(point)} were expected")
    if not axes:
        return rows[0][0]
    i, j, u = between(axes[0], point[variables[0]])
    if len(axes) == 1:
        return rows[0][i] + u * (rows[0][j] - rows[0][i])
    k, l, v = between(axes[1], point[variables[1]])
    low = rows[i][k] + v * (rows[i][l] - rows[i][k])
    high = rows[j][k] + v * (rows[j][l] - rows[j][k])
    return low + u * (high - low)


# LIBERTY ARCS
# {(pin, related pin, timing type, late)}: {table name: (axes, rows)}. The groups with an sdf_cond hold the
# early times, the others the late ones.
def read_liberty(path):
    library = parse(open(path).read())
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells in {path}")
    arcs = {}
    capacitances = {}

    def pin_groups(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pin_groups(child)

    for _, arguments, attributes, children in pin_groups(cells[0]):
        if "capacitance" in attributes:
            total = float(attributes["capacitance"])
            capacitances[arguments[0]] = {edge: float(attributes.get(f"{edge}_capacitance", total))
                                          for edge in ("rise", "fall")}
        for timing in children:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            if "timing_type" not in attributes:
                raise Unparsed(f"pin {arguments[0]}: timing group without timing_type")
            related = attributes.get("related_pin", "")
            key = (arguments[0], related, attributes["timing_type"], "sdf_cond" not in attributes)
            if key in arcs:
                raise Unparsed(f"pin {arguments[0]}: two {attributes['timing_type']} groups from '{related}'")
            arcs[key] = {child[0]: table(child, templates) for child in timing[3]}
    return cells[0][1][0], capacitances, arcs


# OUTPUT LOADS AND HELD PORTS
# The hand-off SDC gives every output port its load, and the value of every port held by case analysis.
def read_constraints(folder, cell, mode):
    loads, held = {}, {}
    text = open(f"{folder}/{cell}.{mode}.sdc").read()
    for match in re.finditer(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", text):
        loads[match.group(2)] = float(match.group(1))
    for match in re.finditer(r"set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]", text):
        held[match.group(2)] = match.group(1)
    return loads, held


# COMPARISON
# An input's setup is compared as measured. An output's arc is read at the net load that a timer gives
# it, the SDC's load and the pin's own capacitance, and compared with the routed time without derates.
# Each mode's rows are read against that mode's view.
libraries = {}
for mode, path in liberty_files.items():
    try:
        libraries[mode] = read_liberty(path)
    except (Unparsed, IndexError, KeyError, ValueError, OSError) as error:
        sys.exit(f"MISS {path} not parsed: {error}")
cell = libraries["func"][0]
if libraries["shift"][0] != cell:
    sys.exit(f"MISS the shift view holds cell {libraries['shift'][0]}, not {cell}")

misses = 0
rows = 0
constraints = {}
print(f"{'mode':6} {'port':15} {'kind':15} {'edge':4} {'clock':5} {'routed':>7} {'basis':>7} {'liberty':>7} "
      f"{'diff':>7}  note")


def row(mode, port, kind, edge, clock="-", routed=None, basis=None, liberty=None, note=""):
    text = [f"{value:7.3f}" if value is not None else f"{'-':>7}" for value in (routed, basis, liberty)]
    difference = f"{liberty - basis:+7.3f}" if liberty is not None else f"{'-':>7}"
    print(f"{mode:6} {port:15} {kind:15} {edge:4} {clock:5} {' '.join(text)} {difference}  {note}".rstrip())


for path in routed_files:
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        rows += 1
        if fields[0] not in ("port", "none") or len(fields) != (10 if fields[0] == "port" else 5):
            misses += 1
            print(f"MISS unparsed line in {path}: {line.strip()}")
            continue
        mode, port, direction, edge = fields[1:5]
        if mode not in libraries:
            misses += 1
            print(f"MISS unknown mode in {path}: {line.strip()}")
            continue
        _, capacitances, arcs = libraries[mode]
        if mode not in constraints:
            constraints[mode] = read_constraints(sdc_folder, cell, mode)
        loads, held = constraints[mode]

        # A port held by case analysis must have no timed path and no arc, to it or from it.
        if port in held:
            found = sorted({(key[1] if key[0] == port else key[0], key[2]) for key in arcs if port in key[:2]})
            if fields[0] != "none":
                misses += 1
                row(mode, port, "case_analysis", edge, fields[5], note=f"MISS timed from {fields[5]}, though held at {held[port]}")
            elif found:
                misses += 1
                other, timing_type = found[0]
                row(mode, port, "case_analysis", edge, note=f"MISS {timing_type} arc with {other}, though held at {held[port]}")
            else:
                row(mode, port, "case_analysis", edge, note=f"no arc expected and none found: held at {held[port]}")
            continue

        kind = "setup" if direction == "input" else "clock_to_output"
        if fields[0] == "none":
            misses += 1
            row(mode, port, kind, edge, note="MISS no timed path in the routed layout")
            continue
        clock = fields[5]
        routed, basis, clock_slew, data_slew = (float(field) for field in fields[6:10])
        timing_type, name = ("setup_rising", f"{edge}_constraint") if direction == "input" else ("rising_edge", f"cell_{edge}")
        arc = arcs.get((port, clock, timing_type, True))
        if arc is None or name not in arc:
            misses += 1
            row(mode, port, kind, edge, clock, routed, basis, note=f"MISS no {timing_type} arc from {clock}")
            continue
        note = ""
        if direction == "input":
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        else:
            if port not in loads or port not in capacitances:
                misses += 1
                row(mode, port, kind, edge, clock, routed, basis, note="MISS no load in the SDC or capacitance in the Liberty")
                continue
            load = loads[port] + capacitances[port][edge]
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            note = f"at {load:.4f} pF"
        try:
            liberty = look_up(*arc[name], point)
        except Unparsed as error:
            misses += 1
            row(mode, port, kind, edge, clock, routed, basis, note=f"MISS {name} not read: {error}")
            continue
        if abs(liberty - basis) > tolerance:
            misses += 1
            note = f"MISS over {tolerance:.3f} ns {note}"
        row(mode, port, kind, edge, clock, routed, basis, liberty, note)

if not rows:
    misses += 1
    print("MISS no routed timing was read")
print(f"views_check: {rows} rows, {misses} misses")
sys.exit(1 if misses else 0)
