import re
import sys

model_path, arcs_path, out_path, early_path, late_path = sys.argv[1:6]

# MEASURED ARCS
axes = {}
checks = {}
outputs = {}
related = {}
asynchronous = set()
for line in open(arcs_path):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "axis":
        axes[fields[1]] = [float(value) for value in fields[2:]]
    elif fields[0] == "check":
        port, kind, edge = fields[1:4]
        checks.setdefault(port, {})[(kind, edge)] = [float(value) for value in fields[4:]]
    elif fields[0] == "output":
        port, side, edge, quantity = fields[1:5]
        outputs.setdefault(port, {})[(side, edge, quantity)] = [float(value) for value in fields[5:]]
    elif fields[0] == "clock":
        related[fields[1]] = fields[2]
    elif fields[0] == "asynchronous":
        asynchronous.add(fields[1])
    else:
        sys.exit(f"{arcs_path}: unparsed line: {line.strip()}")

data_slews = axes["data_slew"]
clock_slews = axes["clock_slew"]
loads = axes["load"]


def index_line(name, values):
    return f'{name}("{", ".join(f"{value:.3f}" for value in values)}");'


def quoted(row):
    return '"' + ", ".join(f"{value:.3f}" for value in row) + '"'


def table(group, template, rows, indent, index_1, index_2):
    pad = " " * indent
    text = [f"{pad}{group}({template}) {{",
            f"{pad}  {index_line('index_1', index_1)}",
            f"{pad}  {index_line('index_2', index_2)}",
            f"{pad}  values({', '.join(quoted(row) for row in rows)});"]
    text.append(f"{pad}}}")
    return text


# Checks were swept clock slew outer, data slew inner; the table has the data slew on index_1
def check_rows(values):
    return [[values[c * len(data_slews) + d] for c in range(len(clock_slews))] for d in range(len(data_slews))]


# Delays were swept load outer, clock slew inner; the table has the clock slew on index_1
def output_rows(values):
    return [[values[l * len(clock_slews) + c] for l in range(len(loads))] for c in range(len(clock_slews))]


def check_groups(port):
    text = []
    for kind in ("hold", "setup"):
        edges = [edge for edge in ("rise", "fall") if (kind, edge) in checks[port]]
        if not edges:
            continue
        text += ["      timing() {", f'        related_pin : "{related.get(port, "clk")}";',
                 f"        timing_type : {kind}_rising;"]
        for edge in edges:
            text += table(f"{edge}_constraint", "check_template", check_rows(checks[port][(kind, edge)]), 8,
                          data_slews, clock_slews)
        text.append("      }")
    return text


# The early and the late delay go in two arcs of their own: the timer takes the larger arc for late paths
# and the smaller one for early paths, and derates each as it does any cell delay. OpenSTA keeps only one of
# two timing groups that match in pins, type and conditions, so each carries an sdf_cond of its own. The
# early and late files hold one side each, without the condition, for readers that pair a min and a max
# library instead.
def output_groups(port, sides):
    text = []
    for side in sides:
        arcs = outputs[port]
        edges = [edge for edge in ("rise", "fall") if (side, edge, "delay") in arcs]
        if not edges:
            continue
        text += ["      timing() {", f'        related_pin : "{related.get(port, "clk")}";',
                 "        timing_type : rising_edge;"]
        if len(sides) > 1:
            text.append(f'        sdf_cond : "{"early" if side == "min" else "late"}";')
        for edge in edges:
            text += table(f"cell_{edge}", "output_template", output_rows(arcs[(side, edge, "delay")]), 8,
                          clock_slews, loads)
            text += table(f"{edge}_transition", "output_template", output_rows(arcs[(side, edge, "slew")]), 8,
                          clock_slews, loads)
        text.append("      }")
    return text


# REWRITE
def rewrite(lines, sides, library):
    result = []
    templates_added = False
    depth = 0
    pin = None
    skipping = 0
    replaced = set()
    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if depth == 0 and re.match(r"\s*library\s*\(", line):
            line = f"library ({library}) {{"
        if not templates_added and re.match(r"\s*type \(", line):
            result += ["  lu_table_template(check_template) {",
                       "    variable_1 : constrained_pin_transition;",
                       "    variable_2 : related_pin_transition;",
                       f"    {index_line('index_1', data_slews)}",
                       f"    {index_line('index_2', clock_slews)}",
                       "  }",
                       "  lu_table_template(output_template) {",
                       "    variable_1 : input_net_transition;",
                       "    variable_2 : total_output_net_capacitance;",
                       f"    {index_line('index_1', clock_slews)}",
                       f"    {index_line('index_2', loads)}",
                       "  }"]
            templates_added = True
        if match and (match.group(1) in checks or match.group(1) in outputs or match.group(1) in asynchronous):
            pin = (match.group(1), depth)
        if pin and skipping == 0 and re.match(r"\s*timing\(\)\s*\{", line):
            skipping = depth + 1
        if skipping:
            depth += opens - closes
            if depth < skipping:
                skipping = 0
            continue
        if pin and depth + opens - closes == pin[1]:
            name = pin[0]
            if name in checks:
                result += check_groups(name)
            elif name in outputs:
                result += output_groups(name, sides)
            replaced.add(name)
            pin = None
        depth += opens - closes
        result.append(line)

    missing = (set(checks) | set(outputs) | asynchronous) - replaced
    if missing or not templates_added or depth != 0:
        sys.exit(f"{model_path}: not rewritten (templates {templates_added}, depth {depth}, "
                 f"ports not found {sorted(missing)[:5]})")
    return "\n".join(result)


lines = open(model_path).read().split("\n")
library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", "\n".join(lines), re.M).group(1)
open(out_path, "w").write(rewrite(lines, ("min", "max"), library))
open(early_path, "w").write(rewrite(lines, ("min",), f"{library}_early"))
open(late_path, "w").write(rewrite(lines, ("max",), f"{library}_late"))
print(f"{out_path}: {len(checks)} inputs with check tables, {len(outputs)} outputs with delay tables; "
      f"early and late alone in {early_path} and {late_path}")
